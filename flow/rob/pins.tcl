# ----------------------------------------------------------------------------
# pins.tcl
# Top pins by interface and edge
# ----------------------------------------------------------------------------

# The west edge faces slices except at the channels and strips, so west
# pins go only there, a little inside each mouth.
set mouth_margin 0.5

proc mouth_span {row} {
  global slice_height mouth_margin
  return [list [expr {[row_y $row] + $slice_height + $mouth_margin}] \
    [expr {[row_y [expr {$row + 1}]] - $mouth_margin}]]
}

proc channel_mouth {row} {
  return [format "%.3f-%.3f" {*}[mouth_span $row]]
}

# ============================================================================
# Allocation
# ============================================================================

# Slice s stores payload s and header share s, so its word is a fixed set
# of allocation bits.
proc alloc_word {slice} {
  global alloc_payload_width alloc_share_width alloc_header_lsb
  set names {}
  for {set bit 0} {$bit < $alloc_payload_width} {incr bit} {
    lappend names "alloc_data\[[expr {$slice * $alloc_payload_width + $bit}]\]"
  }
  for {set bit 0} {$bit < $alloc_share_width} {incr bit} {
    lappend names "alloc_data\[[expr {$alloc_header_lsb + $slice * $alloc_share_width + $bit}]\]"
  }
  return $names
}

# Places on the west edge in a channel mouth, lowest first: every M4 and
# M6 track, less the M6 tracks under the grid's straps in the channel.
proc mouth_places {row} {
  lassign [mouth_span $row] low high
  set block [ord::get_db_block]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6" && [$box xMin] == 0} {
          lappend straps [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
      }
    }
  }

  set places {}
  foreach {layer offset pitch} {M4 0.012 0.048 M6 0.016 0.064} {
    for {set track [expr {int(ceil(($low - $offset) / $pitch))}]} \
        {$offset + $track * $pitch <= $high} {incr track} {
      set y [expr {$offset + $track * $pitch}]
      set clear 1
      foreach strap $straps {
        lassign $strap bottom top
        if {$y > $bottom - 0.1 && $y < $top + 0.1} {
          set clear 0
        }
      }
      if {$clear} {
        lappend places [list $y $layer]
      }
    }
  }
  return [lsort -real -index 0 $places]
}

# Spreads the ports evenly over the mouth's places, in the given order
# from south to north.
proc place_mouth {names row} {
  set places [mouth_places $row]
  set count [llength $names]
  set free [llength $places]
  if {$count > $free} {
    error "pins: $count ports for $free places in the mouth above row $row"
  }
  set index 0
  foreach name $names {
    lassign [lindex $places [expr {int(($index + 0.5) * $free / $count)}]] y layer
    if {$layer eq "M4"} {
      place_pin -pin_name $name -layer M4 -location [list 0.042 $y] -pin_size {0.084 0.024}
    } else {
      place_pin -pin_name $name -layer M6 -location [list 0.036 $y] -pin_size {0.072 0.032}
    }
    incr index
  }
  puts [format "pins: %d allocation pins in the mouth above row %d, %.0f%% of its places" \
    $count $row [expr {100.0 * $count / $free}]]
}

# Each slice's word enters the mouth of the channel that its own pins
# face, so it is registered and handed on within a few microns. The south
# leg's words take the mouth of channel 4-5, which has no slice pins, and
# run down over the west column on M7. That mouth needs pins closer than
# the pin placer's spacing, so every allocation pin is placed here.
set handshake [list alloc_valid alloc_ready {*}[lmap bit {0 1 2 3 4 5 6} {string cat "alloc_id\[$bit\]"}]]
dict for {row slices} $alloc_mouths {
  set names {}
  foreach slice $slices {
    lappend names {*}[alloc_word $slice]
    if {$row == $alloc_handshake_row && $slice == [lindex $slices 0]} {
      lappend names {*}$handshake
    }
  }
  place_mouth $names $row
}

set reserved_low [expr {$die_height - $north_strip}]
exclude_io_pin_region -region left:[format "%.3f-%.3f" $reserved_low $die_height]

# ============================================================================
# Register port, clock and scan
# ============================================================================

# register port in the south half
set_io_pin_constraint -region left:[channel_mouth 2] \
  -pin_names [get_ports {reg_clk reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}]

set_io_pin_constraint -region left:[channel_mouth 1] \
  -pin_names [get_ports {clk rst_n scan_en scan_in[*] scan_out[*]}]

# ============================================================================
# South and north edges
# ============================================================================

# Completion enters below the input strip's fence in the south strip.
set_io_pin_constraint -region bottom:[format "%.3f-%.3f" {*}$cmp_stretch] \
  -pin_names [get_ports {cmp_valid[*] cmp_data[*]}]

set_io_pin_constraint -region top:[format "1.0-%.3f" $commit_region] \
  -pin_names [get_ports {commit_mask[*] commit_checkpoint[*] commit_mapping[*]}]
set_io_pin_constraint -region top:[format "%.3f-%.3f" $commit_region [expr {$notch_x - 1.0}]] \
  -pin_names [get_ports {flush_valid flush_redirect[*]}]

# ============================================================================
# Notch edges
# ============================================================================

# The pin placer knows only the outer edges, so the fault records are set
# on the notch by hand, on tracks: records 0 and 1 along its south edge on
# M5, record 2 along its west edge on M4. Both edges have the die below or
# west of them, so each pin lies inward of the edge.
#
# The router takes the notch for an obstruction, and a pin clear of its
# end-of-line keep-out still has a supply strap or the via stacks on it
# close by. A pin is therefore kept clear of the M5 straps, and an M4 pin
# lies half way between two rails, away from the strap's vias.
proc supply_lines {layer} {
  set lines {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
          lappend lines [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        }
      }
    }
  }
  return $lines
}

proc spread {names layer from to fixed track_offset track_pitch} {
  global notch_pin_inset notch_pin_clearance rail_pitch
  set inner [expr {$fixed - 0.042 - $notch_pin_inset}]
  set straps [supply_lines M5]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$layer eq "M4"} {
      set along [expr {round($along / $rail_pitch) * $rail_pitch}]
    }
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    if {$layer eq "M5"} {
      foreach strap $straps {
        lassign $strap low high
        if {$along > $low - $notch_pin_clearance && $along < $high + $notch_pin_clearance} {
          set along [expr {$along < ($low + $high) / 2 ? $low - $notch_pin_clearance : $high + $notch_pin_clearance}]
          set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
        }
      }
      place_pin -pin_name $name -layer M5 -location [list $along $inner] \
        -pin_size {0.024 0.084}
    } else {
      place_pin -pin_name $name -layer M4 -location [list $inner $along] \
        -pin_size {0.084 0.024}
    }
    incr index
  }
}

set record_names {}
for {set bit 0} {$bit < 192} {incr bit} {
  lappend record_names "lsf_record\[$bit\]"
}
spread [lrange $record_names 0 127] M5 {*}[dict get $record_stretch south] $notch_y 0.012 0.048
spread [lrange $record_names 128 191] M4 {*}[dict get $record_stretch west] $notch_x 0.012 0.048

# ============================================================================
# Placement of the pins
# ============================================================================

set planned [llength $record_names]
foreach pattern {
  {alloc_valid alloc_ready alloc_id[*] alloc_data[*]}
  {reg_clk reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
  {clk rst_n scan_en scan_in[*] scan_out[*]}
  {cmp_valid[*] cmp_data[*]}
  {commit_mask[*] commit_checkpoint[*] commit_mapping[*] flush_valid flush_redirect[*]}
} {
  incr planned [llength [get_ports $pattern]]
}
set signals [lmap bterm [[ord::get_db_block] getBTerms] {
  expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
if {$planned != [llength $signals]} {
  error "pins: [expr {[llength $signals] - $planned}] ports outside the pin plan"
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance $pin_min_spacing \
  -min_distance_in_tracks -corner_avoidance 1
