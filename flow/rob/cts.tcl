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
  set to [clock_wire $name]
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

# Mean insertion of the slice's registers at one corner, as the slice's
# own clock report after routing gives it.
proc slice_insertion {report corner} {
  set in [open $report]
  set text [read $in]
  close $in
  if {![regexp -line "^$corner +registers +\[0-9\]+ +\[-0-9.\]+ +\[-0-9.\]+ +(\[-0-9.\]+) " $text -> mean]} {
    error "clock: no register insertion at $corner in $report"
  }
  return $mean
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
    set feed [clock_wire clk_slices_mid_$index]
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
  set leaf_net [clock_wire clk_slices_leaf_$index]
  clock_cell clk_slices_leaf_$index $clock_branch_buffer $x $y $feed $leaf_net
  foreach iterm [dict get $leaf_pins $key] {
    $iterm connect $leaf_net
  }
  dict set leaves $key cell clk_slices_leaf_$index
  incr index
}
estimate_parasitics -placement

# The leaves are evened out by delay buffers ahead of the early ones.
set slice_pins [lmap name $slice_names {string cat $name /clk}]
for {set round 0} {$round < 4} {incr round} {
  set late [tcl::mathfunc::max {*}[lmap pin $slice_pins {clock_mean $clock_name [list $pin] ss}]]
  set added 0
  dict for {key leaf} $leaves {
    set pins [lmap iterm [dict get $leaf_pins $key] {string cat [[$iterm getInst] getName] /clk}]
    set mean [clock_mean $clock_name $pins ss]
    if {$late - $mean > $clock_delay_step / 2} {
      set cell [$block findInst [dict get $leaf cell]]
      clock_delay [dict get $leaf cell]_delay_$round $clock_delay_cell [list [$cell findITerm A]]
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}

# ============================================================================
# Insertion delay
# ============================================================================

# The slice's registers sit the slice's own insertion behind its clock
# pin, so the top's registers are clocked that much after the slice pins.
# Delay buffers go on whichever branch is early, and then ahead of both
# until the registers reach the aim.
set registers [lmap pin [clock_sinks $clock_name] {
  expr {[get_full_name $pin] in $slice_pins ? [continue] : [get_full_name $pin]}
}]
set offset [slice_insertion $slice_clock_report ss]

proc branch_means {} {
  global clock_name registers slice_pins
  return [list [clock_mean $clock_name $registers ss] [clock_mean $clock_name $slice_pins ss]]
}

set top_loads $tree_roots
set slice_loads [list [$trunk findITerm A]]
set last_gap {}
for {set step 0} {$step < 24} {incr step} {
  lassign [branch_means] top slice
  set gap [expr {$top - $slice - $offset}]
  puts [format "cts: registers %.1f ps, slice pins %.1f ps, gap to the slice insertion %.1f ps" \
    $top $slice $gap]
  if {abs($gap) <= $clock_delay_step / 2 || ($last_gap ne {} && $gap * $last_gap < 0)} {
    break
  }
  set last_gap $gap
  if {$gap < 0} {
    set cell [clock_delay clk_top_delay_$step $clock_delay_cell $top_loads]
    set top_loads [list [$cell findITerm A]]
  } else {
    set cell [clock_delay clk_slice_delay_$step $clock_delay_cell $slice_loads]
    set slice_loads [list [$cell findITerm A]]
  }
  estimate_parasitics -placement
}

set common_loads [concat $top_loads $slice_loads]
for {set step 0} {$step < 40} {incr step} {
  lassign [branch_means] top slice
  puts [format "cts: registers %.1f ps, slice pins %.1f ps, aim %.1f ps" $top $slice $clock_aim]
  if {$top >= $clock_aim - $clock_delay_step / 2} {
    break
  }
  set cell [clock_delay clk_root_delay_$step $clock_delay_cell $common_loads]
  set common_loads [list [$cell findITerm A]]
  estimate_parasitics -placement
}

# ============================================================================
# Constraints after the tree
# ============================================================================

# The port budgets count from the registers' mean clock arrival, which
# the constraints find only once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_figures cts $clock_name
report_stage cts
save_stage cts

lassign [branch_means] top slice
set out [open [file join $flow_dir cts.plan.rpt] w]
puts $out [format "registers_mean_ps     %.1f" $top]
puts $out [format "slice_pins_mean_ps    %.1f" $slice]
puts $out [format "slice_insertion_ps    %.1f" $offset]
puts $out [format "plan_met              %d" [expr {$top >= [lindex $clock_register_insertion 0] &&
  $top <= [lindex $clock_register_insertion 1] && $slice >= [lindex $clock_slice_insertion 0] &&
  $slice <= [lindex $clock_slice_insertion 1]}]]
close $out
lassign $clock_register_insertion least most
lassign $clock_slice_insertion slice_least slice_most
if {$top < $least || $top > $most || $slice < $slice_least || $slice > $slice_most} {
  puts [format "cts: registers at %.1f ps and slice pins at %.1f ps miss the plan of %s and %s ps" \
    $top $slice $clock_register_insertion $clock_slice_insertion]
}
