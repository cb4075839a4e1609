# ----------------------------------------------------------------------------
# flat_timing.tcl
# Setup, hold and the next-head loop across both levels
# ----------------------------------------------------------------------------

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check  "flat_timing $mode $corner"
source [file join [file dirname [info script]] flat_design.tcl]

# ============================================================================
# Worst paths
# ============================================================================

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file join $reports setup.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file join $reports hold.rpt]
report_tns -digits 1 > [file join $reports tns.rpt]

# ============================================================================
# Slack
# ============================================================================

set failed 0
set note [join $notes ", "]
foreach {name min_max} {setup max hold min} {
  set slack [expr {1e12 * [sta::worst_slack_cmd $min_max]}]
  set total [expr {1e12 * [sta::total_negative_slack_cmd $min_max]}]
  if {$slack > 1e6} {
    puts "FAIL flat_$name $mode $corner: no constrained path ($note)"
    set failed 1
  } elseif {$slack < 0} {
    puts [format "FAIL flat_%s %s %s %.1f ps, total %.1f ps (%s)" $name $mode $corner $slack $total $note]
    set failed 1
  } else {
    puts [format "PASS flat_%s %s %s %.1f ps (%s)" $name $mode $corner $slack $note]
  }
}

# ============================================================================
# Next-head loop
# ============================================================================

# The loop starts at the window summaries at each slice boundary and ends
# in the head, tail and alloc_ready registers of the top. In shift mode
# scan_en blocks it, so it is judged in the functional mode alone.
if {$mode eq "func"} {
  set loop_pins      [get_pins -quiet u_slice_*/win_*]
  set loop_registers [get_cells -quiet {u_pointers.head* u_pointers.tail* u_pointers.alloc_ready*}]
  if {[llength $loop_pins] == 0 || [llength $loop_registers] == 0} {
    puts "FAIL flat_loop $mode $corner: no window pins or loop registers ($note)"
    set failed 1
  } else {
    report_checks -through $loop_pins -to $loop_registers -path_delay max -group_path_count 10 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $reports loop.rpt]
    set paths [find_timing_paths -through $loop_pins -to $loop_registers -path_delay max]
    if {[llength $paths] == 0} {
      puts "FAIL flat_loop $mode $corner: no timed path through the window pins ($note)"
      set failed 1
    } else {
      set path  [lindex $paths 0]
      set slack [get_property $path slack]
      set from  [get_full_name [get_property $path startpoint]]
      set to    [get_full_name [get_property $path endpoint]]
      set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
      set failed [expr {$failed || $slack < 0}]
      puts [format "%s flat_loop %s %s %.1f ps from %s to %s (%s)" $verdict $mode $corner $slack $from $to $note]
    }
  }
}

exit $failed
