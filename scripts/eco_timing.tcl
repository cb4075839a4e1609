# ----------------------------------------------------------------------------
# eco_timing.tcl
# Late-change paths of the top at 50%
# ----------------------------------------------------------------------------

source flow/rob/setup.tcl

set revision $::env(ECO_TIMING_REVISION)
set reports  $::env(ECO_TIMING_REPORTS)
file mkdir $reports

# ============================================================================
# Design
# ============================================================================

# One corner, the routed database and its extracted parasitics, the
# base's constraints and then the late change's port budgets, which
# replace the completion and commit entries.
set slice_dir   $::env(ECO_TIMING_SLICE_DIR)
set slice_lefs  [list [file join $slice_dir rob_slice.lef]]
set slice_libs  [dict create ss [list [file join $slice_dir rob_slice_ss.lib]]]
read_kit {ss} $slice_lefs $slice_libs
read_db $::env(ECO_TIMING_DB)

set ::clock_tree_built 1
read_sdc $sdc
read_sdc eco/rob/ports.sdc
set_propagated_clock [all_clocks]
set_kit_rc
read_spef $::env(ECO_TIMING_SPEF)

# ============================================================================
# Named paths
# ============================================================================

set failed 0

proc print_path_slack {label paths} {
  global failed
  if {[llength $paths] == 0} {
    puts "ERROR eco_timing $label: no timed path"
    set failed 1
    return
  }
  set path [lindex $paths 0]
  puts [format "%-32s %8.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "Revision $revision, SS, completion and commit budgets of 50%"

# The enables of the three fault-record clock gates, whose clock arrives
# early, limit the completion inputs (design review V2).
foreach record {0 1 2} {
  set pin [get_pins -quiet "u_io.g_record\\\[$record\\\].u_record_gate.u_icg/ENA"]
  if {[llength $pin] == 0} {
    puts "ERROR eco_timing record gate $record: no enable pin"
    set failed 1
    continue
  }
  print_path_slack "record gate $record enable" [find_timing_paths -through $pin -path_delay max]
  report_checks -through $pin -path_delay max -format full_clock_expanded -digits 1 \
    > [file join $reports record_gate_$record.rpt]
}

print_path_slack "completion input" [find_timing_paths -from [get_ports cmp_*] -path_delay max]
print_path_slack "completion input to a register" \
  [find_timing_paths -from [get_ports cmp_*] -to [all_registers -data_pins] -path_delay max]
print_path_slack "commit output" [find_timing_paths -to [get_ports commit_*] -path_delay max]

report_checks -from [get_ports cmp_*] -path_delay max -group_path_count 5 -format full_clock_expanded \
  -digits 1 > [file join $reports completion.rpt]
report_checks -to [get_ports commit_*] -path_delay max -group_path_count 5 -format full_clock_expanded \
  -digits 1 > [file join $reports commit.rpt]

if {$failed} {
  exit 1
}
