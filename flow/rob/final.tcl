# ----------------------------------------------------------------------------
# final.tcl
# Routed top database, netlist, chains and parasitics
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
# Limits on extracted parasitics
# ============================================================================

# Sign-off's extraction read long broadcasts of the routed top up to 5%
# over the slew limit where the global routes had met it (run 69), so
# slew and load are repaired on the extracted routes, with the slice's
# margins, and the changed nets are routed again.
repair_routed_timing -rounds 3 -skip_hold \
  -design_args {-slew_margin 15 -cap_margin 15} \
  -extract_args [list -ext_model_file [file join $platform_dir rcx_patterns.rules]]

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

# The input budgets take their reference register from the extracted
# clock tree.
read_sdc $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Reports
# ============================================================================

report_clock_figures final $clock_name
report_stage final
foreach scene {ss ff} {
  puts [format "final: setup %.1f ps, hold %.1f ps at %s" \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] $scene]
}
