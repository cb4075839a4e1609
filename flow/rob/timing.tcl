# ----------------------------------------------------------------------------
# timing.tcl
# Routed top timing of one mode at SS and FF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set mode $::env(FLOW_MODE)

# The parasitics go in ahead of the constraints, so that the input
# budgets take their reference register from the extracted clock tree.
read_kit {ss ff} $block_lefs $block_libs
read_db [file join $flow_dir final.odb]
foreach corner {ss ff} {
  read_spef -corner $corner [file join $flow_dir final.spef]
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Reports
# ============================================================================

set report [file join $flow_dir timing_$mode.rpt]
set out [open $report w]
puts $out [format "%-6s %-6s %10s %12s %10s %12s" mode corner setup_wns setup_tns hold_wns hold_tns]
foreach corner {ss ff} {
  puts $out [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f" $mode $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
close $out

foreach corner {ss ff} {
  foreach side {max min} {
    report_checks -scene $corner -path_delay $side -group_path_count 10 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
      > [file join $flow_dir timing_${mode}_${corner}_$side.rpt]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $flow_dir timing_${mode}_drv.rpt]
puts [read [set in [open $report]]][close $in]
