# ----------------------------------------------------------------------------
# stage.tcl
# Opening, reporting and saving a layout stage
# ----------------------------------------------------------------------------

# ============================================================================
# Tool hooks
# ============================================================================

# Options that only some layout tools take. A tool's hook file, named by
# FLOW_HOOKS, replaces these procs.
proc tree_skew_options {max_skew {useful_skew 0}} {
  return {}
}

proc layout_effort {effort} {
}

proc power_aware_repair {} {
}

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# ============================================================================
# Stages
# ============================================================================

# Reads the stage's constraints, with the repair budgets on top where the
# level's settings name them.
proc read_flow_sdc {} {
  global sdc repair_sdc
  read_sdc $sdc
  if {[info exists repair_sdc]} {
    read_sdc $repair_sdc
  }
}

# Reads the kit and the previous stage's database and constraints.
proc open_stage {previous corners} {
  global flow_dir block_lefs block_libs
  read_kit $corners $block_lefs $block_libs
  read_db [file join $flow_dir $previous.odb]
  read_flow_sdc
  set_kit_rc
}

proc report_stage {stage} {
  global flow_dir
  set report [file join $flow_dir $stage.rpt]
  set block [ord::get_db_block]

  set core [$block getCoreArea]
  set core_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  # Fill and decap cells are counted apart and left out of the utilization.
  set cell_um2 0.0
  set macro_um2 0.0
  set fill_um2 0.0
  set cells 0
  set fills 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set um2 [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_um2 [expr {$macro_um2 + $um2}]
    } elseif {[regexp {^(DECAP|FILLER)} [$master getName]]} {
      set fill_um2 [expr {$fill_um2 + $um2}]
      incr fills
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
  puts $out "fill_cells      $fills"
  puts $out [format "fill_area_um2   %.1f" $fill_um2]
  puts $out [format "core_area_um2   %.1f" $core_um2]
  puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_um2 + $macro_um2) / $core_um2}]]
  puts $out [format "wns_ps          %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
  puts $out [format "tns_ps          %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  puts $out [format "hold_wns_ps     %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
  puts $out [format "hold_tns_ps     %.1f" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
  close $out

  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [file join $flow_dir $stage.paths.rpt]
  report_tns > [file join $flow_dir $stage.tns.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $flow_dir $stage.drv.rpt]
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

proc save_stage {stage} {
  global flow_dir
  write_db [file join $flow_dir $stage.odb]
  write_def [file join $flow_dir $stage.def]
  write_verilog [file join $flow_dir $stage.v]
}

# Writes STAGE.routing.rpt with the wire length by layer and the count of
# the router's markers, from the report that detailed_route wrote.
proc report_routing {stage} {
  global flow_dir
  set drc_file [file join $flow_dir $stage.drc.rpt]
  if {![file exists $drc_file]} {
    error "routing: no marker report $drc_file"
  }
  set markers 0
  set in [open $drc_file]
  while {[gets $in line] >= 0} {
    if {[string match "violation type*" [string trim $line]]} {
      incr markers
    }
  }
  close $in

  set out [file join $flow_dir $stage.routing.rpt]
  with_output_to_variable lengths {report_wire_length -summary -detailed_route}
  set file [open $out w]
  puts $file "router_markers  $markers"
  puts $file $lengths
  close $file
  puts "routing: $markers markers left by the router"
  puts $lengths
  return $markers
}

# The buffers that sit alone between a port and the logic, as buffer_ports
# leaves them. Their names are returned for set_dont_touch, because timing
# repair would otherwise take some out again and leave a port on bare logic.
proc port_buffers {} {
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[[$inst getMaster] getName] ne "" && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
    }
  }
  return $buffers
}

# A port's own net stays as buffer_ports left it. At high effort repair
# otherwise moves loads of the buffer onto the port net, and the port
# then meets bare logic. The supply nets stay free, or cells placed later
# would never be joined to them.
proc hold_port_nets {buffers} {
  foreach name $buffers {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]] > 0 && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
      }
    }
  }
}

# Timing-driven placement may already have split an input port's loads
# over several new buffers, and buffer_ports then leaves that port
# without a buffer of its own. Each such port gets one beside its pin.
proc buffer_bare_inputs {buffer_cell} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} ||
        [$bterm getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -location [list $x $y] \
      -buffer_name port_[string map {[ _ ] _} [$bterm getName]] -net_name port_[string map {[ _ ] _} [$bterm getName]]
    lappend buffered [$bterm getName]
  }
  puts "ports: [llength $buffered] inputs without a buffer of their own get one: $buffered"
}
