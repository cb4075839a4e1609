# ----------------------------------------------------------------------------
# eco.tcl
# Top ECO: commit pins to the west edge, 50% port budgets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow rob setup.tcl]
source [file join [file dirname [info script]] .. lib changes.tcl]

set base_dir  build/rob/layout
set flow_dir  $::env(ECO_DIR)
set ports_sdc [file join [file dirname [info script]] ports.sdc]

# ============================================================================
# Base
# ============================================================================

set ::clock_tree_built 1
read_kit {ss ff} $block_lefs $block_libs
read_db [file join $base_dir final.odb]
read_sdc $sdc
read_sdc $ports_sdc
set_propagated_clock [all_clocks]
set_kit_rc
foreach corner {ss ff} {
  read_spef -corner $corner [file join $base_dir final.spef]
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set before      [eco_snapshot]
set pins_before [eco_pins]
set clock_cells [eco_clock_cells]
set flops       [eco_flops]
foreach scene {ss ff} {
  puts [format "eco: base with the new budgets, setup %.1f ps, hold %.1f ps at %s" \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] $scene]
}

# ============================================================================
# Commit pins
# ============================================================================

# The north strip's mouth on the west edge: every M4 and M6 track, less
# the M6 tracks under the grid's straps, as in the allocation mouths.
set commit_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match commit_* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set mouth_margin 0.5
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set mouth_low  [expr {$die_height - $north_strip + $mouth_margin}]
set mouth_high [expr {$die_height - $mouth_margin}]

set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6" && [$box xMin] == 0} {
        lappend straps [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}
set places {}
foreach {layer offset pitch} {M4 0.012 0.048 M6 0.016 0.064} {
  for {set track [expr {int(ceil(($mouth_low - $offset) / $pitch))}]} \
      {$offset + $track * $pitch <= $mouth_high} {incr track} {
    set y [expr {$offset + $track * $pitch}]
    set clear 1
    foreach strap $straps {
      lassign $strap bottom top
      if {$y > $bottom - 0.1 && $y < $top + 0.1} {
        set clear 0
      }
    }
    if {$clear} {
      lappend places [list $y $layer]
    }
  }
}
set places [lsort -real -index 0 $places]

# Each commit net runs from its output buffer, which stays beside the old
# pin on the north edge, down into the strip and west. The buffer furthest
# east therefore takes the southernmost pin, so that no two wires cross.
set order {}
foreach name $commit_ports {
  set net [[$block findBTerm $name] getNet]
  set x 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set x [lindex [$iterm getAvgXY] 1]
    }
  }
  lappend order [list $name $x]
}
set order [lmap pair [lsort -integer -decreasing -index 1 $order] {lindex $pair 0}]

set count [llength $order]
set free [llength $places]
if {$count > $free} {
  error "eco: $count commit ports for $free places in the north strip's mouth"
}
foreach name $order {
  foreach bpin [[$block findBTerm $name] getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
set index 0
foreach name $order {
  lassign [lindex $places [expr {int(($index + 0.5) * $free / $count)}]] y layer
  if {$layer eq "M4"} {
    place_pin -pin_name $name -layer M4 -location [list 0.042 $y] -pin_size {0.084 0.024}
  } else {
    place_pin -pin_name $name -layer M6 -location [list 0.036 $y] -pin_size {0.072 0.032}
  }
  incr index
}
puts [format "eco: %d commit pins in the north strip's mouth, %d places, %.0f%% used" \
  $count $free [expr {100.0 * $count / $free}]]

# ============================================================================
# Completion input cells
# ============================================================================

# The input cells were sized for hold at 40%. Where a completion path now
# misses setup, its input cell takes the slowest cell that meets setup
# with the margin and keeps hold at FF: a hold cell first, then a plain
# buffer, since the 50% budget also delays the data for hold. Only the
# cell's size changes, and every candidate is no wider than the base's
# cell, so the cell keeps its place.
set input_candidates {HB4xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL
                      BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set eco_setup_margin 10.0
set eco_hold_margin  3.0

proc port_slack {port kind scene} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay $kind -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# The buffers between a port and its first logic cell: the port buffer,
# and any hold buffer that repair put ahead of it.
proc input_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set chain {}
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  if {[llength $chain] == 0} {
    error "eco: no input cell on $port"
  }
  return $chain
}

proc port_meets {port} {
  global eco_setup_margin eco_hold_margin
  set setup [port_slack $port max ss]
  set hold [tcl::mathfunc::min [port_slack $port min ss] [port_slack $port min ff]]
  return [list [expr {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin}] $setup $hold]
}

set late_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match cmp_* $name] && [port_slack $name max ss] < $eco_setup_margin} {
    lappend late_ports $name
  }
}

# Each cell of the chain, from the port on, takes the slowest candidate
# that lets the port meet, or else the quickest that fits, and the next
# cell is tried.
set resized {}
foreach port [lsort -dictionary $late_ports] {
  set met 0
  foreach inst [input_chain $port] {
    set old [[$inst getMaster] getName]
    set width [[$inst getMaster] getWidth]
    unset_dont_touch [get_cells [$inst getName]]
    set chosen ""
    foreach master $input_candidates {
      if {[[[ord::get_db] findMaster $master] getWidth] > $width} {
        continue
      }
      replace_cell [get_cells [$inst getName]] $master
      set chosen $master
      lassign [port_meets $port] met setup hold
      if {$met} {
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell [get_cells [$inst getName]] $old
      set_dont_touch [get_cells [$inst getName]]
      continue
    }
    set_dont_touch [get_cells [$inst getName]]
    lappend resized [$inst getName]
    puts [format "eco: %s input cell %s %s -> %s, setup %.1f ps, hold %.1f ps" \
      $port [$inst getName] $old $chosen $setup $hold]
    if {$met} {
      break
    }
  }
  if {!$met} {
    error "eco: no input cells for $port meet setup and hold"
  }
}

# ============================================================================
# Routing
# ============================================================================

# Every net whose pins moved or changed loses its wires and is routed
# again, with the other wires kept.
set dirty {}
foreach name $commit_ports {
  lappend dirty [[$block findBTerm $name] getNet]
}
foreach name $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend dirty $net
    }
  }
}
set dirty [lsort -unique $dirty]

# A narrower cell leaves a gap in its row, which new fill closes. The
# rows under the vertical channel's blockage stay empty, as in the base.
filler_placement $fill_cells
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || ![eco_is_fill [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] &&
        [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
global_connect

global_route -start_incremental
foreach net $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file [file join $flow_dir eco.congestion.rpt]
puts "eco: [llength $dirty] nets routed again"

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

detailed_route -output_drc [file join $flow_dir route.drc.rpt] -verbose 1
if {[marker_count [file join $flow_dir route.drc.rpt]] > 0} {
  detailed_route -output_drc [file join $flow_dir route.drc.rpt] -verbose 1
}

# ============================================================================
# Checks and hand-off
# ============================================================================

global_connect
check_placement
check_antennas

save_stage final
scan_write_chains [lmap pair $scan_chains {lindex $pair 0}] [file join $flow_dir chains.txt]

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $flow_dir final.spef]
foreach corner {ss ff} {
  read_spef -corner $corner [file join $flow_dir final.spef]
}
read_sdc $sdc
read_sdc $ports_sdc
set_propagated_clock [all_clocks]

report_clock_figures final $clock_name
report_stage final
report_routing route
foreach scene {ss ff} {
  puts [format "eco: setup %.1f ps, hold %.1f ps at %s" \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] $scene]
}

# ============================================================================
# Changed instances
# ============================================================================

set counts [eco_report [file join $flow_dir changes.rpt] rob $before [eco_snapshot] \
  $pins_before [eco_pins] $clock_cells $flops]
puts "eco: $counts"
eco_check $counts 2.0
