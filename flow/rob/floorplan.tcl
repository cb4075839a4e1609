# ----------------------------------------------------------------------------
# floorplan.tcl
# L outline, slice positions, taps, grid, pins and scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_kit ss $block_lefs $block_libs
read_verilog $netlist
link_design $design

# ============================================================================
# Outline
# ============================================================================

# The slice abstract carries no symmetry, but its copies are mirrored
# about the x axis in pairs.
set slice [[ord::get_db] findMaster $slice_master]
$slice setSymmetryX
set slice_width  [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]

# Six rows of slices with five channels between them. The south strip is
# one channel taller than the north strip, so that the top logic in the
# east column's third row ends exactly on the notch, half way up.
set column_width [expr {$slice_width + $channel_x}]
set die_width    [expr {2 * $column_width}]
set die_height   [expr {$south_strip + 6 * $slice_height + 5 * $channel_y + $north_strip}]
set notch_x      $column_width
set notch_y      [expr {$die_height / 2}]

# stretches of the notch edges that hold the fault-record pins
set record_stretch [dict create \
  south [list [expr {$notch_x + 2.0}] [expr {$die_width - 2.0}]] \
  west  [list [expr {$notch_y + 2.0}] [expr {$die_height - 2.0}]]]

set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y \
  $notch_x $die_height 0 $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
make_kit_tracks

puts [format "floorplan: bounding box %.3f x %.3f um, notch from (%.3f, %.3f), slice %.3f x %.3f um" \
  $die_width $die_height $notch_x $notch_y $slice_width $slice_height]

# ============================================================================
# Slices
# ============================================================================

# Odd rows face north and even rows south, so each pair of rows shares
# the channel between them for its pins.
set block [ord::get_db_block]
foreach {name column row} $slice_positions {
  set x [expr {$column eq "west" ? 0.0 : $column_width}]
  set orient [expr {$row % 2 ? "R0" : "MX"}]
  place_macro -macro_name $name -location [list $x [row_y $row]] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

set out [open [file join $flow_dir floorplan.json] w]
puts $out [format {{"design": "%s", "bounding_um": [%.3f, %.3f], "notch_um": [%.3f, %.3f], "slice_um": [%.3f, %.3f], "channel_x_um": %.3f, "channel_y_um": %.3f, "north_strip_um": %.3f, "south_strip_um": %.3f}} \
  $design $die_width $die_height $notch_x $notch_y $slice_width $slice_height \
  $channel_x $channel_y $north_strip $south_strip]
close $out

# ============================================================================
# Placement blockages
# ============================================================================

proc blockage {x1 y1 x2 y2 {kind hard}} {
  set box [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
  if {$kind eq "soft"} {
    $blockage setSoft
  }
}

foreach row $pin_channel_rows {
  set low [expr {[row_y $row] + $slice_height}]
  set high [row_y [expr {$row + 1}]]
  blockage $alloc_strip_length $low $slice_width $high soft
  if {$row == 1} {
    blockage $column_width $low $die_width $high soft
  }
}

# Every wire between the legs passes the vertical channel and its junction
# with channel 3-4, so no cell may stand there, and repair puts its
# buffers in the open channels instead.
blockage $slice_width $south_strip $column_width [row_y 4]

# The global placer spreads cells over the bounding box, so the notch,
# which has no rows, is blocked too.
blockage $notch_x $notch_y $die_width $die_height

# The row under the notch's south edge has its ground rail on the die
# edge, where the grid puts no via, so no cell may stand in it.
set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
blockage $notch_x [expr {$notch_y - $row_height}] $die_width $notch_y

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# The row pieces in the vertical channel and in the row under the notch
# can hold no cell, so they are removed with their taps. Left in place,
# they would count as rows without a tap.
proc inside_hard_blockage {box} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
        [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set removed_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master && [inside_hard_blockage [$inst getBBox]]} {
    odb::dbInst_destroy $inst
    incr removed_taps
  }
}

set removed_rows 0
foreach row [$block getRows] {
  if {[inside_hard_blockage [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "floorplan: $removed_rows blocked row pieces and $removed_taps taps removed"

# ============================================================================
# Power grid and pins
# ============================================================================

source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] pins.tcl]

# ============================================================================
# Scan flops
# ============================================================================

# The swap makes new flop instances, so the constraints are read after it
# and find their pins.
scan_swap $scan_enable
read_sdc $sdc

# ============================================================================
# Fences
# ============================================================================

# Fences are made after the swap, which replaces every flop instance.
proc fence {name box registers} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $registers {
    $group addInst $inst
  }
  puts [format "floorplan: %d registers held in %s (%.1f %.1f %.1f %.1f)" \
    [llength $registers] $name {*}$box]
}

proc registers_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# The commit output registers sit at the corner nearest both the commit
# pins and the west-edge stretch kept for them in the next stepping.
fence commit [list 0 [expr {$die_height - $north_strip}] $commit_region $die_height] \
  [registers_matching [list $commit_registers]]

# allocation strips, one for each mouth
dict for {row slices} $alloc_mouths {
  set bits {}
  foreach slice $slices {
    foreach name [alloc_word $slice] {
      regexp {\[([0-9]+)\]} $name -> bit
      lappend bits $bit
    }
  }
  set members {}
  foreach inst [registers_matching {u_io.alloc_strip*}] {
    if {[regexp {alloc_strip\\?\[([0-9]+)\\?\]} [$inst getName] -> bit] && $bit in $bits} {
      lappend members $inst
    }
  }
  if {[llength $members] != [llength $bits]} {
    error "floorplan: [llength $members] allocation registers for [llength $bits] bits above row $row"
  }
  fence alloc_$row [list 0 [expr {[row_y $row] + $slice_height}] $alloc_strip_length \
    [row_y [expr {$row + 1}]]] $members
}

fence completion [list [lindex $cmp_stretch 0] 0 [lindex $cmp_stretch 1] $strip_depth] \
  [registers_matching $cmp_registers]

# Fault-record strips, in segments under their own pins, so that the
# records spread along the notch edges instead of gathering at the inner
# corner, which every wire between the legs passes.
set record_registers [dict create]
foreach inst [registers_matching {u_io.g_record*}] {
  if {[regexp {g_record\\?\[([0-9])\\?\]\.record_q\\?\[([0-9]+)\\?\]} [$inst getName] -> record bit]} {
    dict set record_registers [expr {$record * $record_width + $bit}] $inst
  }
}
if {[dict size $record_registers] != 3 * $record_width} {
  error "floorplan: [dict size $record_registers] fault-record registers, expected [expr {3 * $record_width}]"
}
foreach {edge first count} [list south 0 [expr {2 * $record_width}] west [expr {2 * $record_width}] $record_width] {
  lassign [dict get $record_stretch $edge] from to
  set segments [expr {$count / $record_segment}]
  set length [expr {($to - $from) / $segments}]
  for {set segment 0} {$segment < $segments} {incr segment} {
    set low [expr {$from + $segment * $length}]
    set high [expr {$low + $length}]
    set members {}
    for {set index 0} {$index < $record_segment} {incr index} {
      lappend members [dict get $record_registers [expr {$first + $segment * $record_segment + $index}]]
    }
    if {$edge eq "south"} {
      set box [list $low [expr {$notch_y - $strip_depth}] $high $notch_y]
    } else {
      set box [list [expr {$notch_x - $strip_depth}] $low $notch_x $high]
    }
    fence records_${edge}_$segment $box $members
  }
}

report_stage floorplan
save_stage floorplan
