# ----------------------------------------------------------------------------
# cts.tcl
# Top clock trees, slice branch, insertion delay and repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage place {ss ff}
set_dont_use $dont_use
set_wire_rc -signal -layers $signal_estimate_layers
set_wire_rc -clock -layers $clock_estimate_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports $scan_enable]

set block [ord::get_db_block]

proc clock_cell {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_wire {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Puts a buffer between a net and the given loads of it, beside the first
# load, and returns the buffer.
proc clock_delay {name master iterms} {
  set first [lindex $iterms 0]
  set from [$first getNet]
  lassign [$first getAvgXY] found x y
  set to [clock_wire ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $to
  }
  return [clock_cell $name $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $from $to]
}

# Mean rising-edge latency in ps over the named clock pins at one scene,
# midway between the early and the late arrival.
proc clock_mean {clock pins scene} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "clock: no arrival of $clock at $pin in scene $scene"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Insertion of the slice's registers at one corner, {min max mean}, as the
# slice's own clock report after routing gives it.
proc slice_insertion {report corner} {
  set in [open $report]
  set text [read $in]
  close $in
  set number {[-0-9.]+}
  if {![regexp -line "^$corner +registers +\[0-9\]+ +($number) +($number) +($number) " $text -> low high mean]} {
    error "clock: no register insertion at $corner in $report"
  }
  return [list $low $high $mean]
}

# Puts delay cells on the given loads until the measured branch has moved
# by the wanted time, and returns the new loads. Each step plans the
# mix of coarse and fine cells that lands nearest the time still wanted,
# from the delay that each kind of cell last added, and puts in the next
# cell of that mix, coarse ones first.
proc clock_delay_by {prefix wanted loads measure} {
  global clock_delay_cell clock_fine_cell clock_delay_step clock_fine_step
  set coarse $clock_delay_step
  set fine $clock_fine_step
  set start [{*}$measure]
  set now $start
  for {set step 0} {$step < 24} {incr step} {
    set left [expr {$wanted - ($now - $start)}]
    set best {0 0}
    set best_error [expr {abs($left)}]
    for {set fines 0} {$fines <= 3} {incr fines} {
      set coarses [expr {max(0, int(round(($left - $fines * $fine) / $coarse)))}]
      set error [expr {abs($left - $coarses * $coarse - $fines * $fine)}]
      if {$error < $best_error - 0.5} {
        set best [list $coarses $fines]
        set best_error $error
      }
    }
    lassign $best coarses fines
    if {$coarses + $fines == 0} {
      break
    }
    set master [expr {$coarses > 0 ? $clock_delay_cell : $clock_fine_cell}]
    set cell [clock_delay ${prefix}_$step $master $loads]
    set loads [list [$cell findITerm A]]
    estimate_parasitics -placement
    set before $now
    set now [{*}$measure]

    # The first cell takes over the old loads, so only later cells show
    # the delay of a cell that drives one more of its kind.
    if {$step > 0} {
      if {$master eq $clock_delay_cell} {
        set coarse [expr {$now - $before}]
      } else {
        set fine [expr {$now - $before}]
      }
    }
  }
  return $loads
}

# ============================================================================
# Register trees
# ============================================================================

# The slice clock pins come off the clock while the tree is built, so that
# the builder balances the top's registers alone. They go on a branch of
# their own, which is timed against the registers below.
set slice_names {}
set slice_rows {}
foreach {name column row} $slice_positions {
  lappend slice_names $name
  dict set slice_rows $name $row
}
foreach name $slice_names {
  [[$block findInst $name] findITerm clk] disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[tree_skew_options $clock_max_skew]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set port_net [[$block findBTerm clk] getNet]
set tree_roots [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# ============================================================================
# Register tree balance
# ============================================================================

# The builder balances the tree by its own wire model, but the estimate
# that the timer uses leads some wires round the slices, so whole
# branches can arrive tens of ps late. The tree is split into the largest
# subtrees whose registers lie within the tolerance of each other, and
# the early ones get delay cells ahead of them until their mean reaches
# that of the latest.
proc tree_children {net} {
  set children {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend sinks [string map {\\ {}} [string cat [$inst getName] / [[$iterm getMTerm] getName]]]
      continue
    }
    lappend children $iterm
  }
  return [list $children $sinks]
}

proc tree_output {iterm} {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      return [$other getNet]
    }
  }
  return NULL
}

# Registers under an input pin of a tree cell, by recursion.
proc subtree_sinks {iterm} {
  set net [tree_output $iterm]
  if {$net eq "NULL"} {
    return {}
  }
  lassign [tree_children $net] children sinks
  foreach child $children {
    lappend sinks {*}[subtree_sinks $child]
  }
  return $sinks
}

proc balanced_subtrees {iterm arrival} {
  global clock_balance_tolerance
  set sinks [subtree_sinks $iterm]
  if {[llength $sinks] == 0} {
    return {}
  }
  set times [lmap pin $sinks {dict get $arrival $pin}]
  if {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] <= $clock_balance_tolerance} {
    return [list [list $iterm $sinks]]
  }
  lassign [tree_children [tree_output $iterm]] children
  set parts {}
  foreach child $children {
    lappend parts {*}[balanced_subtrees $child $arrival]
  }
  return $parts
}

proc balance_registers {round} {
  global clock_name tree_roots clock_fine_step
  # The database escapes brackets in names and the timer does not.
  set arrival [dict create]
  set timer_name [dict create]
  foreach pin [clock_sinks $clock_name] {
    set name [get_full_name $pin]
    if {![string match u_slice_* $name]} {
      set key [string map {\\ {}} $name]
      dict set arrival $key [clock_mean $clock_name [list $name] ss]
      dict set timer_name $key $name
    }
  }
  set parts {}
  foreach root $tree_roots {
    lappend parts {*}[balanced_subtrees $root $arrival]
  }
  set means {}
  foreach part $parts {
    lassign $part iterm sinks
    set total 0.0
    foreach pin $sinks {
      set total [expr {$total + [dict get $arrival $pin]}]
    }
    lappend means [expr {$total / [llength $sinks]}]
  }
  set late [tcl::mathfunc::max {*}$means]
  set index 0
  foreach part $parts mean $means {
    lassign $part iterm sinks
    set wanted [expr {$late - $mean}]
    if {$wanted > $clock_fine_step / 2} {
      puts [format "cts: subtree of %d registers at %.1f ps, %.1f ps early" [llength $sinks] $mean $wanted]
      set pins [lmap pin $sinks {dict get $timer_name $pin}]
      clock_delay_by clk_top_balance_${round}_$index $wanted [list $iterm] \
        [list clock_mean $clock_name $pins ss]
      incr index
    }
  }
  puts "cts: [llength $parts] balanced subtrees, $index delayed in round $round"
  detailed_placement
  estimate_parasitics -placement
}
balance_registers 0

# ============================================================================
# Slice branch
# ============================================================================

# One leaf buffer stands in each channel between the two slices whose
# clock pins face it, and the trunk in channel 2-3 drives the leaves, the
# far ones through a buffer halfway.
proc channel_middle {channel} {
  global channel_y
  return [expr {[row_y [expr {$channel + 1}]] - $channel_y / 2}]
}

set leaves {}
set leaf_pins {}
foreach name $slice_names {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set row [dict get $slice_rows $name]
  set channel [expr {$row % 2 ? $row : $row - 1}]
  set key [format "%.0f_%d" $x $channel]
  dict set leaves $key x $x
  dict set leaves $key y [channel_middle $channel]
  dict lappend leaf_pins $key $iterm
}

set trunk_x [tcl::mathfunc::min {*}[lmap key [dict keys $leaves] {dict get $leaves $key x}]]
set trunk_y [channel_middle 2]
set trunk_net [clock_wire clk_slices]
set trunk [clock_cell clk_slices_trunk $clock_root_buffer $trunk_x $trunk_y $port_net $trunk_net]

set index 0
dict for {key leaf} $leaves {
  set x [dict get $leaf x]
  set y [dict get $leaf y]
  set feed $trunk_net
  if {abs($x - $trunk_x) + abs($y - $trunk_y) > $slice_leaf_reach} {
    set feed [clock_wire clk_slices_mid_${index}_net]
    if {$x == $trunk_x} {
      set mid_x $x
      set pitch [expr {[row_y 2] - [row_y 1]}]
      set mid_y [channel_middle [expr {int(round((($y + $trunk_y) / 2 - $south_strip + $channel_y / 2) / $pitch))}]]
    } else {
      set mid_x [expr {($x + $trunk_x) / 2 + $channel_x}]
      set mid_y $trunk_y
    }
    clock_cell clk_slices_mid_$index $clock_branch_buffer $mid_x $mid_y $trunk_net $feed
  }
  set leaf_net [clock_wire clk_slices_leaf_${index}_net]
  clock_cell clk_slices_leaf_$index $clock_branch_buffer $x $y $feed $leaf_net
  foreach iterm [dict get $leaf_pins $key] {
    $iterm connect $leaf_net
  }
  dict set leaves $key cell clk_slices_leaf_$index
  incr index
}
set slice_pins [lmap name $slice_names {string cat $name /clk}]
estimate_parasitics -placement

# The leaves are evened out by delay cells ahead of the early ones, and
# legalized and measured again until every leaf is within half a fine
# step of the latest. This runs again after repair, which can move cells
# beside the leaves.
proc balance_leaves {round} {
  global clock_name slice_pins leaves leaf_pins clock_fine_step
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 3} {incr pass} {
    set late [tcl::mathfunc::max {*}[lmap pin $slice_pins {clock_mean $clock_name [list $pin] ss}]]
    set changed 0
    dict for {key leaf} $leaves {
      set pins [lmap iterm [dict get $leaf_pins $key] {string cat [[$iterm getInst] getName] /clk}]
      set wanted [expr {$late - [clock_mean $clock_name $pins ss]}]
      if {$wanted > $clock_fine_step / 2} {
        set cell [$block findInst [dict get $leaf cell]]
        clock_delay_by [dict get $leaf cell]_delay_${round}_$pass $wanted [list [$cell findITerm A]] \
          [list clock_mean $clock_name $pins ss]
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
balance_leaves 0

# ============================================================================
# Insertion delay
# ============================================================================

# The slice's registers sit the slice's own insertion behind its clock
# pin, so the top's registers are clocked that much after the slice pins.
# Delay cells go on whichever branch is early, and then ahead of both
# until the slice pins reach their aim.
set registers [lmap pin [clock_sinks $clock_name] {
  expr {[get_full_name $pin] in $slice_pins ? [continue] : [get_full_name $pin]}
}]
lassign [slice_insertion $slice_clock_report ss] slice_low slice_high offset

proc top_mean {} {
  global clock_name registers
  return [clock_mean $clock_name $registers ss]
}

proc slice_mean {} {
  global clock_name slice_pins
  return [clock_mean $clock_name $slice_pins ss]
}

proc top_range {} {
  global clock_name registers
  set times [lmap pin $registers {clock_mean $clock_name [list $pin] ss}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc slice_range {} {
  global clock_name slice_pins
  set times [lmap pin $slice_pins {clock_mean $clock_name [list $pin] ss}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# A long chain overshoots, because each cell is sized from the delay of
# the one before it. The chain ahead of the register tree is therefore
# measured once built and trimmed to the registers' aim: cells come out
# from the tree end while the registers are late, and the shortfall is
# made up again with the finest mix.
proc clock_undelay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Takes cells out of the chain ahead of the given loads, from the load
# end, while the measure is late, and makes up a shortfall of more than
# half a fine step with a new mix. Only cells whose names match the
# pattern are taken. Each step is legalized before it is measured,
# because a new cell starts on top of its first load and can move far.
proc trim_chain {prefix loads pattern aim measure} {
  global clock_fine_step clock_trim_tolerance
  set added {}
  for {set step 0} {$step < 8} {incr step} {
    set now [{*}$measure]
    if {$now > $aim + $clock_trim_tolerance} {
      set cell NULL
      foreach iterm [[[lindex $loads 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set cell [$iterm getInst]
        }
      }
      if {$cell eq "NULL" || ![regexp $pattern [$cell getName]]} {
        break
      }
      puts [format "cts: trim %s at %.1f ps against %.1f ps" [$cell getName] $now $aim]
      set undo [expr {[$cell getName] in $added}]
      clock_undelay $cell
      detailed_placement
      estimate_parasitics -placement

      # A cell just added and taken out again means that no mix lands
      # closer, so the chain stays just short of its aim.
      if {$undo} {
        break
      }
    } elseif {$aim - $now > $clock_fine_step / 2} {
      puts [format "cts: add to %s at %.1f ps against %.1f ps" $prefix $now $aim]
      clock_delay_by ${prefix}_$step [expr {$aim - $now}] $loads $measure
      foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${prefix}_${step}_* [$inst getName]]} {
          lappend added [$inst getName]
        }
      }
      detailed_placement
      estimate_parasitics -placement
    } else {
      break
    }
  }
}

proc slice_aim {} {
  global clock_slice_aim flat_estimate_slice slice_high clock_trim_tolerance
  lassign [slice_range] low high
  return [expr {min($clock_slice_aim,
    $flat_estimate_slice - $clock_trim_tolerance - $slice_high - ($high - [slice_mean]))}]
}

proc top_aim {} {
  global offset clock_top_lead flat_estimate_top clock_trim_tolerance
  lassign [top_range] low high
  return [expr {min([slice_mean] + $offset - $clock_top_lead,
    $flat_estimate_top - $clock_trim_tolerance - ($high - [top_mean]))}]
}

# Highest flat arrival that the estimate may show, for each side, so that
# the routed flat maximum stays the margin under the limit.
set flat_estimate_top   [expr {$clock_flat_limit - $clock_flat_margin - [dict get $clock_route_allowance top]}]
set flat_estimate_slice [expr {$clock_flat_limit - $clock_flat_margin - [dict get $clock_route_allowance slice]}]

set gap [expr {[top_mean] - [slice_mean] - $offset + $clock_top_lead}]
puts [format "cts: registers %.1f ps, slice pins %.1f ps, gap to the slice insertion %.1f ps" \
  [top_mean] [slice_mean] $gap]
set top_loads $tree_roots
set slice_loads [list [$trunk findITerm A]]
if {$gap > 0} {
  set slice_loads [clock_delay_by clk_slice_delay $gap $slice_loads slice_mean]
} else {
  set top_loads [clock_delay_by clk_top_delay [expr {-$gap}] $top_loads top_mean]
}

# The slice pins aim at the plan unless their latest pin, with the slice's
# own latest register behind it, would pass the flat window.
clock_delay_by clk_root_delay [expr {[slice_aim] - [slice_mean]}] \
  [concat $top_loads $slice_loads] slice_mean
puts [format "cts: registers %.1f ps, slice pins %.1f ps, slice pins aimed at %.1f ps" \
  [top_mean] [slice_mean] [slice_aim]]

# The slice side first, since its chain also carries the top's.
proc trim_clock {round} {
  global trunk tree_roots
  trim_chain clk_slice_trim_$round [list [$trunk findITerm A]] {^clk_(root|slice)_(delay|trim)} \
    [slice_aim] slice_mean
  trim_chain clk_top_trim_$round $tree_roots {^clk_top_(delay|trim)} [top_aim] top_mean
  puts [format "cts: registers %.1f ps, slice pins %.1f ps after trim %d" [top_mean] [slice_mean] $round]
}
trim_clock 0

# Repair leaves the slice branch and the delay cells as they are.
set branch_cells [lmap inst [$block getInsts] {
  expr {[regexp {^clk_(slice|top|root)} [$inst getName]] ? [$inst getName] : [continue]}
}]
set_dont_touch $branch_cells

# ============================================================================
# Constraints after the tree
# ============================================================================

# The port budgets count from the registers' mean clock arrival, which
# the constraints find only once the tree is built. They are read with
# the wires estimated, so that the reference register is the one at the
# mean.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement

# ============================================================================
# Port buffers
# ============================================================================

# Input budgets count from a register at the mean arrival, and the timer
# gives that launch no credit for the clock path it shares with the strip
# registers, so the 5% derates act on the whole insertion. A hold delay
# cell is therefore the buffer of every input port, beside its pin.
set hold_cells [get_lib_cells $hold_cell_patterns]
unset_dont_use $hold_cells
buffer_ports -inputs -buffer_cell $input_port_cell
set_dont_use $dont_use
buffer_ports -outputs

# A clock gate's enable is checked against the gate's own clock, which
# comes about 150 ps before the registers' mean, so an input that reaches
# an enable cannot afford a hold delay cell at its pin. Those inputs get
# a plain buffer, and hold repair delays only their branches to
# registers. The three fault-record gates of the completion ports are
# the ones that the late change's 50% budget makes tight.
set gate_enables {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_enables [get_pins [$inst getName]/ENA]
  }
}
set enable_inputs {}
foreach object [get_fanin -to $gate_enables -startpoints_only -flat] {
  set name [get_full_name $object]
  if {[string first / $name] < 0 && [get_ports -quiet $name] ne "" && $name ni {scan_en}} {
    lappend enable_inputs $name
  }
}
foreach port [lsort -unique $enable_inputs] {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match HB* [[$inst getMaster] getName]]} {
      replace_cell [get_cells [$inst getName]] $enable_port_cell
    }
  }
}
puts "cts: [llength [lsort -unique $enable_inputs]] inputs to clock gate enables get $enable_port_cell"

# Repair would take some port buffers out again and leave the port on
# bare logic.
set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    lappend port_cells [$inst getName]
  }
}
set_dont_touch $port_cells
puts "cts: [llength $port_cells] port buffers"
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

# Repair sizes every cell it may touch, and sizing the tree's buffers
# down for area spreads the registers' arrival far past the builder's
# skew. The tree keeps the cells that the builder chose.
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
      lappend tree_cells [$inst getName]
    }
  }
}
set tree_cells [lsort -unique $tree_cells]
set_dont_touch $tree_cells
puts "cts: [llength $tree_cells] clock tree cells kept from repair"

# The hold delay cells are freed for hold repair alone, so that setup
# repair never picks them.
repair_design
repair_setup_lvt_first -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
detailed_placement
check_placement -verbose

estimate_parasitics -placement
unset_dont_touch $tree_cells
balance_registers 1
unset_dont_touch $branch_cells
balance_leaves 1
trim_clock 1
set branch_cells [lmap inst [$block getInsts] {
  expr {[regexp {^clk_(slice|top|root)} [$inst getName]] ? [$inst getName] : [continue]}
}]
set_dont_touch $branch_cells
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_figures cts $clock_name
report_stage cts
save_stage cts

proc pin_range {pins} {
  global clock_name
  set times [lmap pin $pins {clock_mean $clock_name [list $pin] ss}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The flat spread sets the slice's registers at their pin's arrival plus
# the slice's own register insertion, against the top's registers.
set top [top_mean]
set slice [slice_mean]
lassign [pin_range $registers] top_low top_high
lassign [pin_range $slice_pins] pin_low pin_high
set flat_low [expr {min($top_low, $pin_low + $slice_low)}]
set flat_high [expr {max($top_high, $pin_high + $slice_high)}]
set hold_count 0
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    incr hold_count
  }
}
set out [open [file join $flow_dir cts.plan.rpt] w]
puts $out [format "registers_mean_ps     %.1f" $top]
puts $out [format "registers_range_ps    %.1f %.1f" $top_low $top_high]
puts $out [format "slice_pins_mean_ps    %.1f" $slice]
puts $out [format "slice_pins_range_ps   %.1f %.1f" $pin_low $pin_high]
puts $out [format "slice_insertion_ps    %.1f %.1f %.1f" $slice_low $slice_high $offset]
puts $out [format "flat_range_ps         %.1f %.1f" $flat_low $flat_high]
puts $out [format "flat_skew_ps          %.1f" [expr {$flat_high - $flat_low}]]
foreach scene {ss ff} {
  puts $out [format "hold_%s_wns_ps        %.1f" $scene [worst_slack -min -scene $scene]]
}
puts $out "delay_cells           $hold_count"
puts $out [format "plan_met              %d" [expr {$top >= [lindex $clock_register_insertion 0] &&
  $top <= [lindex $clock_register_insertion 1] && $slice >= [lindex $clock_slice_insertion 0] &&
  $slice <= [lindex $clock_slice_insertion 1]}]]
close $out
puts [read [set in [open [file join $flow_dir cts.plan.rpt]]]][close $in]
lassign $clock_register_insertion least most
lassign $clock_slice_insertion slice_least slice_most
if {$top < $least || $top > $most || $slice < $slice_least || $slice > $slice_most} {
  error [format "cts: registers at %.1f ps and slice pins at %.1f ps miss the plan of %s and %s ps" \
    $top $slice $clock_register_insertion $clock_slice_insertion]
}
if {$top_high > $flat_estimate_top || $pin_high + $slice_high > $flat_estimate_slice} {
  error [format "cts: flat estimate %.1f ps at the top's registers and %.1f ps at the slices' leaves the window of %.1f and %.1f ps" \
    $top_high [expr {$pin_high + $slice_high}] $flat_estimate_top $flat_estimate_slice]
}
