# ----------------------------------------------------------------------------
# final.tcl
# Routed slice database, netlist, chains and parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage route {ss ff}
set_propagated_clock [all_clocks]

# ============================================================================
# SLVT share
# ============================================================================

foreach corner {ss ff} {
  read_spef -corner $corner [file join $flow_dir route.spef]
}
slvt_swap_back $slvt_aim $slvt_batch [expr {$setup_margin + 5.0}]

# ============================================================================
# Checks
# ============================================================================

global_connect
check_placement
check_antennas

# ============================================================================
# Hand-off
# ============================================================================

# The netlist leaves out supply pins, as the kit's cell models have none.
save_stage final
scan_write_chains [lmap pair $scan_chains {lindex $pair 0}] [file join $flow_dir chains.txt]

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $flow_dir final.spef]
foreach corner {ss ff} {
  read_spef -corner $corner [file join $flow_dir final.spef]
}

# ============================================================================
# Reports
# ============================================================================

set figures [report_clock_figures final $clock_name]
report_stage final
check_clock_figures $figures $clock_insertion $clock_skew_limit
