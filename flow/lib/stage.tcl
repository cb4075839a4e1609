# ----------------------------------------------------------------------------
# stage.tcl
# Opening, reporting and saving a layout stage
# ----------------------------------------------------------------------------

# Reads the kit and the previous stage's database and constraints.
proc open_stage {previous corners} {
  global flow_dir sdc block_lefs block_libs
  read_kit $corners $block_lefs $block_libs
  read_db [file join $flow_dir $previous.odb]
  read_sdc $sdc
  set_kit_rc
}

proc report_stage {stage} {
  global flow_dir
  set report [file join $flow_dir $stage.rpt]
  set block [ord::get_db_block]

  set core [$block getCoreArea]
  set core_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_um2 0.0
  set macro_um2 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set um2 [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_um2 [expr {$macro_um2 + $um2}]
    } else {
      set cell_um2 [expr {$cell_um2 + $um2}]
      incr cells
    }
  }

  set out [open $report w]
  puts $out "stage           $stage"
  puts $out "cells           $cells"
  puts $out [format "cell_area_um2   %.1f" $cell_um2]
  puts $out [format "macro_area_um2  %.1f" $macro_um2]
  puts $out [format "core_area_um2   %.1f" $core_um2]
  puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_um2 + $macro_um2) / $core_um2}]]
  puts $out [format "wns_ps          %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
  puts $out [format "tns_ps          %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  close $out

  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [file join $flow_dir $stage.paths.rpt]
  report_tns > [file join $flow_dir $stage.tns.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $flow_dir $stage.drv.rpt]
  report_design_area
  report_worst_slack -max
  report_tns
}

proc save_stage {stage} {
  global flow_dir
  write_db [file join $flow_dir $stage.odb]
  write_def [file join $flow_dir $stage.def]
  write_verilog [file join $flow_dir $stage.v]
}
