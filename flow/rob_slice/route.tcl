# ----------------------------------------------------------------------------
# route.tcl
# Slice global and detailed routing, fill and checks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# The port budgets follow the built tree, as in the clock tree stage.
set ::clock_tree_built 1
open_stage cts {ss ff}
power_aware_repair
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan enable stays free, as in the placement.
unset_case_analysis [get_ports $scan_enable]

# ============================================================================
# Global route
# ============================================================================

global_route -congestion_report_file [file join $flow_dir route.congestion.rpt] -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Repair on global routes
# ============================================================================

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_setup_lvt_first -setup_margin $setup_margin

# Cells with slack beyond the margin give it back for power. The clock
# gates are kept, because slower gates would raise the insertion delay.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $clock_gates
repair_timing -recover_power 100 -setup_margin [expr {$setup_margin + 5.0}]
unset_dont_touch $clock_gates

repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [file join $flow_dir route.congestion.rpt]
estimate_parasitics -global_routing
report_clock_figures route_global $clock_name
report_stage route_global

check_antennas

# ============================================================================
# Fill
# ============================================================================

# Decaps and fillers go in before the detailed route, so that the router
# keeps its wires clear of their metal.
filler_placement $fill_cells
global_connect
check_placement

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc [file join $flow_dir route.drc.rpt] -verbose 1
check_antennas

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
