# ----------------------------------------------------------------------------
# flat_clock.tcl
# Clock skew and insertion delay over both levels
# ----------------------------------------------------------------------------

set corner  $::env(FLAT_CORNER)
set check   "flat_clock $corner"
set skew_limit      $::env(FLAT_SKEW_LIMIT)
set insertion_limit $::env(FLAT_INSERTION_LIMIT)
source [file join [file dirname [info script]] flat_design.tcl]

# Derates are taken off, so that the spread is that of the tree itself.
# The margin for variation is budgeted apart from the skew.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

# ============================================================================
# Sinks
# ============================================================================

# Every flop clock pin and every macro clock pin counts, at both levels.
set macro_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin is_clock]} {
      lappend macro_pins $pin
    }
  }
}

set failed 0
set note [join $notes ", "]
set out [open [file join $reports clock.rpt] w]
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set sinks [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach pin $macro_pins {
    if {$name in [lmap found [get_property $pin clocks] {get_full_name $found}]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set sinks [dict values $sinks]
  if {[llength $sinks] == 0} {
    puts "FAIL flat_clock $name $corner: no register or macro on this clock ($note)"
    set failed 1
    continue
  }
  if {!$tree} {
    puts "FAIL flat_clock $name $corner: not measured, clocks are ideal before the tree ([llength $sinks] sinks, $note)"
    set failed 1
    continue
  }

  # ==========================================================================
  # Arrivals
  # ==========================================================================

  set range {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    set level [expr {[string match u_slice_* [get_full_name $pin]] ? "slices" : "top"}]
    puts $out [format "%10.1f  %-6s  %s" $arrival $level [get_full_name $pin]]
    foreach group [list all $level] {
      if {![dict exists $range $group]} {
        dict set range $group [list $arrival $pin $arrival $pin]
      }
      lassign [dict get $range $group] low low_pin high high_pin
      if {$arrival < $low} {
        set low $arrival
        set low_pin $pin
      }
      if {$arrival > $high} {
        set high $arrival
        set high_pin $pin
      }
      dict set range $group [list $low $low_pin $high $high_pin]
    }
  }

  dict for {group values} $range {
    lassign $values low low_pin high high_pin
    if {$group ne "all"} {
      puts [format "note: flat_clock %s %s %s arrivals %.1f to %.1f ps" $name $corner $group $low $high]
    }
  }
  lassign [dict get $range all] low low_pin high high_pin
  set skew [expr {$high - $low}]
  set skew_verdict      [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  set insertion_verdict [expr {$high <= $insertion_limit ? "PASS" : "FAIL"}]
  set failed [expr {$failed || $skew > $skew_limit || $high > $insertion_limit}]
  puts [format "%s flat_clock_skew %s %s %.1f ps over %d sinks, %s to %s (limit %s ps, %s)" \
    $skew_verdict $name $corner $skew [llength $sinks] \
    [get_full_name $low_pin] [get_full_name $high_pin] $skew_limit $note]
  puts [format "%s flat_clock_insertion %s %s %.1f ps at %s (limit %s ps, %s)" \
    $insertion_verdict $name $corner $high [get_full_name $high_pin] $insertion_limit $note]
}
close $out

exit $failed
