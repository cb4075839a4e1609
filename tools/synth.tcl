# ----------------------------------------------------------------------------
# synth.tcl
# gatesyn script for one level of the reorder buffer
# ----------------------------------------------------------------------------

# Settings come from tools.mk as SYNTH_* environment variables.

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# LVT first, since the first library sets the units, then the RVT and SLVT
# logic cells, then the register file macro.
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_RC)

# DFFHQx4 and the fractional-drive cells are barred as on the platform.
# Scan flops are left to scan insertion, which swaps every flop later.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*_ASAP7_75t_*}

# ============================================================================
# Design
# ============================================================================

set blackbox_options {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $top {*}$blackbox_options {*}$::env(SYNTH_SOURCES)

# Registers keep their names, polarity and number, so that sign-off's
# comparison with the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ============================================================================
# Constraints
# ============================================================================

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The clock gate wrappers must survive even where an enable is constant,
# because scan and the clock tree expect every macro clock behind a gate.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "synth.tcl: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ============================================================================
# Synthesis
# ============================================================================

# A power weight above 0 prices switching and leakage against area. It
# would also turn enables into clock gates of gatesyn's own, which the
# RTL keeps behind its wrappers, so that stays off.
set power_options {}
if {$::env(SYNTH_POWER) > 0} {
  set power_options [list -power $::env(SYNTH_POWER)]
  set_clock_gating -off
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$power_options -stages $out_dir/stages

write_netlist $out_dir/$top.v

# ============================================================================
# Reports
# ============================================================================

report_results                > $out_dir/results.txt
report_cell_usage -flat       > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20  > $out_dir/paths.txt
report_worst_slack -max       > $out_dir/slack.txt
