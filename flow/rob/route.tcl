# ----------------------------------------------------------------------------
# route.tcl
# Top global and detailed routing on M2 to M7
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# The port budgets follow the built tree, as in the clock tree stage.
set ::clock_tree_built 1
open_stage cts {ss ff}
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_wire_rc -signal -layers $signal_estimate_layers
set_wire_rc -clock -layers $clock_estimate_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports $scan_enable]
skip_noise_repair

# The input budgets take the register at the mean arrival as reference,
# which is found only with wires estimated, so the constraints are read
# again once the wires change.
proc read_constraints {} {
  global scan_enable
  read_flow_sdc
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports $scan_enable]
}

estimate_parasitics -placement
read_constraints

# ============================================================================
# Notch
# ============================================================================

# The global router takes the bounding box as its grid and would lead
# wires across the notch, outside the L. Every routing layer is
# obstructed there.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}] \
  [$die xMax] [$die yMax]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$notch
}

# ============================================================================
# Global route
# ============================================================================

# Every wire between the top logic and the west leg turns where the
# vertical channel meets channel 3-4, at the notch's inner corner. The
# detailed router could not realize a global route that filled those
# gcells (15 shorts on M5 and M7 there, run 69), so the global route
# keeps a third of the tracks spare over the junction, the east end of
# channel 3-4 and the top logic's north-west corner.
set notch_x [ord::dbu_to_microns [lindex $notch 0]]
set notch_y [ord::dbu_to_microns [lindex $notch 1]]
set junction [list [expr {$notch_x - 18.4}] [expr {$notch_y - 3.1}] [expr {$notch_x + 4.0}] [expr {$notch_y + 2.9}]]
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_region_adjustment $junction -layer $layer -adjustment 0.3
}

# The global route is accepted with the overflow that the spare share
# leaves at the corner, and the detailed router finds the way there. The
# overflow is reported.
global_route -congestion_report_file [file join $flow_dir route_first.congestion.rpt] -allow_congestion -verbose
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Repair on global routes
# ============================================================================

# The hold delay cells are free for hold repair alone, as in the clock
# tree stage. An incremental update of the routes after repair was seen
# to give up and route every net anew with more overflow, so the nets
# are routed anew from the start once repair is done.
set hold_cells [get_lib_cells $hold_cell_patterns]
repair_design
repair_setup_lvt_first -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
detailed_placement
global_route -congestion_report_file [file join $flow_dir route_second.congestion.rpt] -allow_congestion -verbose
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max
report_worst_slack -min

# The new routes take other ways round the crowded corner, and some long
# nets come out slower than the repair saw them, so a second round of
# repair follows on these routes, now updating them in place.
global_route -start_incremental
repair_design
repair_setup_lvt_first -setup_margin $setup_margin

# Cells with slack beyond the margin give it back for power, as in the
# slice. The clock gates are kept, because slower gates would raise the
# insertion delay.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $clock_gates

# The flush mask reaches the far slices over the longest wires of the
# top, and detailed routing made them up to 40 ps slower than the global
# routes on which the recovery had judged them, so the cells between the
# mask registers and the slice pins keep their repaired sizes.
set flush_nets {}
foreach inst [$block getInsts] {
  if {[string match u_flush_mask.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend flush_nets [$iterm getNet]
      }
    }
  }
}
set flush_cells {}
while {[llength $flush_nets]} {
  set net [lindex $flush_nets end]
  set flush_nets [lrange $flush_nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
      continue
    }
    $inst setDoNotTouch 1
    lappend flush_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend flush_nets [$output getNet]
      }
    }
  }
}
puts "route: [llength $flush_cells] flush mask cells kept from power recovery"

repair_timing -recover_power 100 -setup_margin [expr {$setup_margin + 5.0}]
foreach inst $flush_cells {
  $inst setDoNotTouch 0
}
unset_dont_touch $clock_gates

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
detailed_placement
global_route -end_incremental -congestion_report_file [file join $flow_dir route.congestion.rpt]
estimate_parasitics -global_routing
read_constraints
foreach scene {ss ff} {
  puts [format "route: hold at %s %.1f ps on global routes" $scene [worst_slack -min -scene $scene]]
}
report_clock_figures route_global $clock_name
report_stage route_global

# ============================================================================
# Fill
# ============================================================================

# Decaps and fillers go in before the detailed route, so that the router
# keeps its wires clear of their metal. The rows under the vertical
# channel's blockage stay empty, as they did for the taps.
filler_placement $fill_cells
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![string match DECAP* [[$inst getMaster] getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] &&
        [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "route: $removed fill cells taken out of the vertical channel"
global_connect
check_placement

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc [file join $flow_dir route.drc.rpt] -verbose 1

# A last marker or two at the notch's inner corner can be left when the
# count falls slowly, and a second call that goes on from the wires has
# closed them.
proc marker_count {file} {
  set count 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "violation type*" [string trim $line]]} {
      incr count
    }
  }
  close $in
  return $count
}
if {[marker_count [file join $flow_dir route.drc.rpt]] > 0} {
  detailed_route -output_drc [file join $flow_dir route.drc.rpt] -verbose 1
}

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage route

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $flow_dir route.spef]
foreach corner {ss ff} {
  read_spef -corner $corner [file join $flow_dir route.spef]
}
report_clock_figures route $clock_name
report_stage route
report_routing route
