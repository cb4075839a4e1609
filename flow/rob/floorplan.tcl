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
set south_strip  [expr {$north_strip + $channel_y}]
set column_width [expr {$slice_width + $channel_x}]
set die_width    [expr {2 * $column_width}]
set die_height   [expr {$south_strip + 6 * $slice_height + 5 * $channel_y + $north_strip}]
set notch_x      $column_width
set notch_y      [expr {$die_height / 2}]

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
proc row_y {row} {
  global south_strip slice_height channel_y
  return [expr {$south_strip + ($row - 1) * ($slice_height + $channel_y)}]
}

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
# Commit registers
# ============================================================================

set region [odb::dbRegion_create $block commit]
odb::dbBox_create $region 0 [ord::microns_to_dbu [expr {$die_height - $north_strip}]] \
  [ord::microns_to_dbu $commit_region] [ord::microns_to_dbu $die_height]
set group [odb::dbGroup_create $region commit]
set fenced 0
foreach inst [$block getInsts] {
  if {[string match $commit_registers [$inst getName]] && [[$inst getMaster] isSequential]} {
    $group addInst $inst
    incr fenced
  }
}
puts "floorplan: $fenced commit registers held in the north-west corner"

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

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

report_stage floorplan
save_stage floorplan
