# ----------------------------------------------------------------------------
# clock.tcl
# Clock insertion and skew at registers and macros
# ----------------------------------------------------------------------------

# Clock pins of the tree's sinks: every edge-triggered register and every
# macro clock pin, without the clock gates, whose pins are early by design.
proc clock_sinks {clock} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }

  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_full_name $inst] in $macros || [string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    lappend sinks $pin
  }
  foreach name $macros {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Returns a dict from pin name to the latency of the rising edge in ps,
# midway between the early and the late arrival, for one scene.
proc clock_latencies {clock scene} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set latencies {}
  foreach pin [clock_sinks $clock] {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "clock: no arrival of $clock at [get_full_name $pin] in scene $scene"
    }
    dict set latencies [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  if {[dict size $latencies] == 0} {
    error "clock: $clock reaches no register"
  }
  return $latencies
}

# Writes STAGE.clock.rpt with the insertion range, mean and skew at each
# scene, over registers alone and over registers with macro clock pins.
# Returns a dict from scene to {min max mean skew} over both.
proc report_clock_figures {stage clock} {
  global flow_dir
  set figures {}
  set out [open [file join $flow_dir $stage.clock.rpt] w]
  puts $out [format "%-6s %-10s %6s %8s %8s %8s %8s" scene sinks count min max mean skew]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set latencies [clock_latencies $clock $scene]
    set registers {}
    set macros {}
    dict for {pin time} $latencies {
      if {[[[[ord::get_db_block] findInst [get_full_name [[get_pins $pin] instance]]] getMaster] isBlock]} {
        dict set macros $pin $time
      } else {
        dict set registers $pin $time
      }
    }
    foreach {label set} [list registers $registers all $latencies] {
      set times [dict values $set]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "%-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" \
        $scene $label [llength $times] $low $high $mean [expr {$high - $low}]]
    }
    dict for {pin time} $macros {
      puts $out [format "%-6s macro pin  %-40s %8.1f" $scene $pin $time]
    }
    dict set figures $scene [list $low $high $mean [expr {$high - $low}]]
  }
  close $out
  puts [read [set in [open [file join $flow_dir $stage.clock.rpt]]]][close $in]
  return $figures
}

# Stops the stage when the mean insertion at SS leaves the given range or
# the skew over registers and macro pins exceeds the limit.
proc check_clock_figures {figures insertion skew_limit} {
  lassign [dict get $figures ss] low high mean skew
  lassign $insertion least most
  if {$mean < $least || $mean > $most || $skew > $skew_limit} {
    error [format "clock: insertion %.1f ps and skew %.1f ps at ss, outside %s ps and %s ps" \
      $mean $skew $insertion $skew_limit]
  }
  puts [format "clock: insertion %.1f ps and skew %.1f ps at ss, within %s ps and %s ps" \
    $mean $skew $insertion $skew_limit]
}
