# ----------------------------------------------------------------------------
# floorplan.tcl
# Slice outline, macros, taps, grid, pins and scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_kit ss
read_verilog $netlist
link_design $design

# ============================================================================
# Outline
# ============================================================================

set block [ord::get_db_block]
set cell_um2 0.0
set macro_um2 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set um2 [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_um2 [expr {$macro_um2 + $um2}]
  } else {
    set cell_um2 [expr {$cell_um2 + $um2}]
  }
}

if {$core_size eq {}} {
  set core_um2 [expr {($cell_um2 + $macro_um2) / $utilization}]
  set core_height [expr {sqrt($core_um2 / $aspect)}]
  set core_width [expr {$core_um2 / $core_height}]
} else {
  lassign $core_size core_width core_height
}

# The die is snapped so that the core starts on a site and a row and the
# die width stays a whole number of M3, M5 and M7 pitches.
set die_width  [expr {round(($core_width + 2 * $core_margin) / $width_grid) * $width_grid}]
set die_height [expr {round(($core_height + 2 * $core_margin) / $height_grid) * $height_grid}]
set core_box [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box \
  -site asap7sc7p5t
make_kit_tracks

# The macro pins are M4 stubs on a 0.048 um grid from the macro's origin,
# which puts them half a pitch off the kit's M4 tracks when the macro sits
# on the core edge. The slice's M4 tracks are laid through the pins, or
# the router finds no way into them. The top never routes M4 over a slice.
set m4 [[ord::get_db_tech] findLayer M4]
odb::dbTrackGrid_destroy [$block findTrackGrid $m4]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_pitch $macro_track_pitch \
  -y_offset [format %.3f [expr {fmod($core_margin + $macro_pin_offset, $macro_track_pitch)}]]

set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set synth_utilization [expr {($cell_um2 + $macro_um2) / ($core_width * $core_height)}]
set out [open [file join $flow_dir floorplan.json] w]
puts $out [format {{"design": "%s", "cell_area_um2": %.2f, "macro_area_um2": %.2f, "die_um": [%.3f, %.3f], "core_um": [%.3f, %.3f], "synth_utilization": %.4f, "utilization_target": %.2f}} \
  $design $cell_um2 $macro_um2 $die_width $die_height $core_width $core_height $synth_utilization $utilization]
close $out
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, synthesized cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_um2 $macro_um2 [expr {100 * $synth_utilization}]]

# ============================================================================
# Macros
# ============================================================================

# Both macros sit in the south corners, flush with the core edges, with
# their pin edges turned inward to the logic.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
if {[llength $macros] != 2} {
  error "floorplan: [llength $macros] instances of $macro_master, expected 2"
}
set west [lsearch -inline -glob [lmap inst $macros {$inst getName}] $macro_west]
set east [lsearch -inline -glob [lmap inst $macros {$inst getName}] $macro_east]
if {$west eq "" || $east eq "" || $west eq $east} {
  error "floorplan: macros [lmap inst $macros {$inst getName}] do not match $macro_west and $macro_east"
}

set macro_width  [ord::dbu_to_microns [[[$block findInst $west] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[$block findInst $west] getMaster] getHeight]]
place_macro -macro_name $west -location [list $core_margin $core_margin] -orientation MY -exact
place_macro -macro_name $east -orientation R0 -exact \
  -location [list [expr {$die_width - $core_margin - $macro_width}] $core_margin]
foreach name [list $west $east] {
  [$block findInst $name] setPlacementStatus FIRM
}

# A soft blockage in front of each pin edge keeps logic out in global
# placement. Repair may still put cells there, so hold buffers on the
# macro inputs find room beside the pins.
set band_y1 [ord::microns_to_dbu $core_margin]
set band_y2 [ord::microns_to_dbu [expr {$core_margin + $macro_height}]]
set west_x [expr {$core_margin + $macro_width + $macro_halo}]
set east_x [expr {$die_width - $core_margin - $macro_width - $macro_halo}]
foreach {x1 x2} [list $west_x [expr {$west_x + $macro_pin_band}] \
                      [expr {$east_x - $macro_pin_band}] $east_x] {
  set band [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] $band_y1 \
    [ord::microns_to_dbu $x2] $band_y2]
  $band setSoft
}

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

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
