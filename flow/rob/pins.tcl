# ----------------------------------------------------------------------------
# pins.tcl
# Top pins by interface and edge
# ----------------------------------------------------------------------------

# The west edge faces slices except at the channels and strips, so west
# pins go only there, a little inside each mouth.
set mouth_margin 0.5

proc channel_mouth {row} {
  global slice_height mouth_margin
  set low [expr {[row_y $row] + $slice_height + $mouth_margin}]
  set high [expr {[row_y [expr {$row + 1}]] - $mouth_margin}]
  return [format "%.3f-%.3f" $low $high]
}

proc thirds {ports} {
  set count [llength $ports]
  set first [expr {$count / 3}]
  set second [expr {2 * $count / 3}]
  return [list [lrange $ports 0 [expr {$first - 1}]] \
    [lrange $ports $first [expr {$second - 1}]] [lrange $ports $second end]]
}

# ============================================================================
# West edge
# ============================================================================

# Allocation takes the three channel mouths of the north half. The north
# strip's mouth, above them, stays free for the commit pins of the next
# stepping.
set alloc [get_ports {alloc_valid alloc_ready alloc_id[*] alloc_data[*]}]
foreach part [thirds $alloc] row {3 4 5} {
  set_io_pin_constraint -pin_names $part -region left:[channel_mouth $row]
}
set reserved_low [expr {$die_height - $north_strip}]
exclude_io_pin_region -region left:[format "%.3f-%.3f" $reserved_low $die_height]

# register port in the south half
set_io_pin_constraint -region left:[channel_mouth 2] \
  -pin_names [get_ports {reg_clk reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}]

set_io_pin_constraint -region left:[channel_mouth 1] \
  -pin_names [get_ports {clk rst_n scan_en scan_in[*] scan_out[*]}]

# ============================================================================
# South and north edges
# ============================================================================

set_io_pin_constraint -region bottom:* -pin_names [get_ports {cmp_valid[*] cmp_data[*]}]

set_io_pin_constraint -region top:[format "1.0-%.3f" $commit_region] \
  -pin_names [get_ports {commit_mask[*] commit_checkpoint[*] commit_mapping[*]}]
set_io_pin_constraint -region top:[format "%.3f-%.3f" $commit_region [expr {$notch_x - 1.0}]] \
  -pin_names [get_ports {flush_valid flush_redirect[*]}]

# ============================================================================
# Notch edges
# ============================================================================

# The pin placer knows only the outer edges, so the fault records are set
# on the notch by hand, on tracks: records 0 and 1 along its south edge on
# M5, record 2 along its west edge on M4.
proc spread {names layer from to fixed track_offset track_pitch} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    if {$layer eq "M5"} {
      place_pin -pin_name $name -layer M5 -location [list $along [expr {$fixed - 0.042}]] \
        -pin_size {0.024 0.084}
    } else {
      place_pin -pin_name $name -layer M4 -location [list [expr {$fixed + 0.042}] $along] \
        -pin_size {0.084 0.024}
    }
    incr index
  }
}

set record_names {}
for {set bit 0} {$bit < 192} {incr bit} {
  lappend record_names "lsf_record\[$bit\]"
}
spread [lrange $record_names 0 127] M5 [expr {$notch_x + 2.0}] [expr {$die_width - 2.0}] \
  $notch_y 0.012 0.048
spread [lrange $record_names 128 191] M4 [expr {$notch_y + 2.0}] [expr {$die_height - 2.0}] \
  $notch_x 0.012 0.048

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
