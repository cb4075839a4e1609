# ----------------------------------------------------------------------------
# vt.tcl
# SLVT cells with slack back to LVT
# ----------------------------------------------------------------------------

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DECAP|FILLER|TAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

# Setup repair sizes every cell of a failing cone, and with SLVT twins at
# hand it takes them first. Repair runs once with SLVT barred, so that
# sizing and buffering in LVT close what they can, and once more with
# SLVT allowed for the endpoints that still miss.
proc repair_setup_lvt_first {args} {
  global dont_use
  set slvt_cells *_ASAP7_75t_SL
  set_dont_use $slvt_cells
  repair_timing -setup {*}$args
  unset_dont_use $slvt_cells
  set_dont_use $dont_use
  repair_timing -setup {*}$args
}

# Repair leaves more SLVT cells than the specification's 28% allows.
# Cells with the most setup slack go back to their LVT twin, which has the
# same footprint and pins, so the routing stays. They go in batches, and
# a batch that takes the setup slack below the floor is undone and ends
# the swap. Clock cells and cells kept out of repair stay as they are.
proc slvt_swap_back {aim batch_size margin} {
  set block [ord::get_db_block]
  set clock_cells [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] {
        dict set clock_cells [[$iterm getInst] getName] 1
      }
    }
  }
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set twin [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
    if {![string match *_ASAP7_75t_SL $master] || [regexp {^(DECAP|FILLER|TAP)} $master] ||
        [dict exists $clock_cells [$inst getName]] || [$inst isDoNotTouch] ||
        [[ord::get_db] findMaster $twin] eq "NULL"} {
      continue
    }
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} {
          set slack $pin_slack
        }
      }
    }
    lappend candidates [list [$inst getName] $master $twin $slack]
  }
  set candidates [lsort -real -decreasing -index 3 $candidates]

  set before [slvt_share]
  set setup_floor [expr {min([worst_slack -max -scene ss], $margin)}]
  set swapped 0
  for {set first 0} {$first < [llength $candidates] && [slvt_share] > $aim} {incr first $batch_size} {
    set batch [lrange $candidates $first [expr {$first + $batch_size - 1}]]
    foreach cell $batch {
      replace_cell [get_cells [lindex $cell 0]] [lindex $cell 2]
    }
    if {[worst_slack -max -scene ss] < $setup_floor} {
      foreach cell $batch {
        replace_cell [get_cells [lindex $cell 0]] [lindex $cell 1]
      }
      break
    }
    incr swapped [llength $batch]
  }
  puts [format "final: %d SLVT cells to LVT, share %.1f%% -> %.1f%%, setup %.1f ps at ss, hold %.1f ps at ff" \
    $swapped $before [slvt_share] [worst_slack -max -scene ss] [worst_slack -min -scene ff]]
}
