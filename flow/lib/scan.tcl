# ----------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

proc scan_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# ============================================================================
# Swap
# ============================================================================

# Every plain flop becomes the scan flop of the same drive and Vt. Both
# have only QN, so the data path keeps its polarity, and SI stays open
# until the chains are stitched.
proc scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [scan_net $scan_enable]
  set swapped 0

  foreach inst [$block getInsts] {
    set old_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $old_name -> drive vt]} {
      continue
    }
    set master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    if {$master eq "NULL"} {
      error "scan: no scan flop for $old_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# ============================================================================
# Clock roots
# ============================================================================

# Follows a clock pin back through buffers, inverters and clock gates to
# the port that drives it.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# ============================================================================
# Stitch
# ============================================================================

# Orders the flops of one clock as a snake over bands of rows, so that
# every link is short, and cuts the snake into chains of equal length.
proc scan_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    set key [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Takes the port off its tie cell or constant and onto the last flop.
proc scan_drive_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbNet_destroy $old
    foreach inst $drivers {
      if {[[$inst getMaster] getName] ne "" && [string match TIE* [[$inst getMaster] getName]]} {
        set used 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $inst
        }
      }
    }
  }
}

# Stitches the chains given as a list of {chain clock_port} pairs, with
# ports scan_in[chain] and scan_out[chain]. No chain may end on a
# synchronizer, whose first stage would then drive a scan output.
proc scan_stitch {chains sync_pattern {band 2.7}} {
  set block [ord::get_db_block]

  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend by_clock $root $inst
  }

  set wanted {}
  foreach pair $chains {
    lassign $pair chain clock
    dict lappend wanted $clock $chain
  }
  dict for {clock flops} $by_clock {
    if {![dict exists $wanted $clock]} {
      error "scan: [llength $flops] flops on $clock, which has no chain"
    }
  }

  set report {}
  dict for {clock chain_ids} $wanted {
    if {![dict exists $by_clock $clock]} {
      error "scan: chains [join $chain_ids] on $clock, which clocks no flop"
    }
    set ordered [scan_order [dict get $by_clock $clock] $band]
    set count [llength $chain_ids]
    set total [llength $ordered]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
      set chain [lindex $chain_ids $index]
      set end [expr {($total * ($index + 1)) / $count - 1}]
      set members [lrange $ordered $start $end]
      set start [expr {$end + 1}]

      # move the last non-synchronizer flop to the end of the chain
      if {[string match $sync_pattern [[lindex $members end] getName]]} {
        for {set last [expr {[llength $members] - 2}]} {$last >= 0} {incr last -1} {
          if {![string match $sync_pattern [[lindex $members $last] getName]]} {
            break
          }
        }
        if {$last < 0} {
          error "scan: chain $chain holds synchronizers only"
        }
        set moved [lindex $members $last]
        set members [concat [lreplace $members $last $last] [list $moved]]
      }

      set previous [scan_net "scan_in\[$chain\]"]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [scan_qn_net $inst]
      }
      scan_drive_output "scan_out\[$chain\]" $previous
      lappend report [format "scan: chain %2d on %-8s %5d flops, first %s, last %s" \
        $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
  }
  foreach line $report {
    puts $line
  }
}

# ============================================================================
# Chain list
# ============================================================================

# Loads of a net, seen through the buffers and inverters that repair put
# on it: scan inputs of flops and scan output ports.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

# Writes the chains in shift order, one block a chain: a line
# "chain ID LENGTH", the flop instances from scan_in[ID] to scan_out[ID]
# one a line, and an empty line.
proc scan_write_chains {chain_ids file} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out "# Scan chains of [$block getName] in shift order, first flop at scan_in"
  foreach chain $chain_ids {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        error "scan: chain $chain forks or breaks after [llength $members] flops ([llength $loads] scan loads)"
      }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] ne "scan_out\[$chain\]"} {
          error "scan: chain $chain ends at [$load getName]"
        }
        break
      }
      set inst [$load getInst]
      lappend members [$inst getName]
      set net [[$inst findITerm QN] getNet]
    }
    puts $out "chain $chain [llength $members]"
    foreach name $members {
      puts $out $name
    }
    puts $out ""
    puts "scan: chain $chain traced with [llength $members] flops"
  }
  close $out
}
