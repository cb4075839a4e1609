# ----------------------------------------------------------------------------
# rob_func.sdc
# Functional-mode constraints of the reorder buffer top
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

set core_clock  core_clk
set core_period 909
set reg_clock   reg_clk
set reg_period  5000

create_clock -name $core_clock -period $core_period [get_ports clk]
create_clock -name $reg_clock  -period $reg_period  [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Functional operation: the scan muxes and the clock gates' test enables
# are held off, so only functional paths are timed.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Environment
# ============================================================================

# Timing views are written with ROB_TIMING_VIEWS set, without a driving
# cell, because the view writer would add the clock driver's delay to
# every arc of the view.
if {![info exists ::env(ROB_TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Core ports
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival $core_clock]

# allocation
set alloc_in  [get_ports {alloc_valid alloc_data[*]}]
set alloc_out [get_ports {alloc_ready alloc_id[*]}]
set_input_delay  {*}$core -max [expr {0.45 * $core_period}] $alloc_in
set_input_delay  {*}$core -min 0 $alloc_in
set_output_delay {*}$core -max [expr {0.45 * $core_period}] $alloc_out
set_output_delay {*}$core -min 0 $alloc_out

# completion
set cmp_in [get_ports {cmp_valid[*] cmp_data[*]}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $cmp_in
set_input_delay {*}$core -min 0 $cmp_in

# load-store fault records
set lsf_in [get_ports {lsf_record[*]}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $lsf_in
set_input_delay {*}$core -min 0 $lsf_in

# commit
set commit_out [get_ports {commit_mask[*] commit_checkpoint[*] commit_mapping[*]}]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $commit_out
set_output_delay {*}$core -min 0 $commit_out

# flush
set flush_out [get_ports {flush_valid flush_redirect[*]}]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] $flush_out
set_output_delay {*}$core -min 0 $flush_out

# ============================================================================
# Register port
# ============================================================================

set reg [at_mean_arrival $reg_clock]

set reg_in  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg -max [expr {0.40 * $reg_period}] $reg_in
set_input_delay  {*}$reg -min 0 $reg_in
set_output_delay {*}$reg -max [expr {0.40 * $reg_period}] $reg_out
set_output_delay {*}$reg -min 0 $reg_out

# ============================================================================
# Scan ports
# ============================================================================

# Chains 0 to 18 hold core_clk registers and chain 19 the reg_clk ones.
# In this mode the scan ports carry no function, so they take only a 10%
# share outside, which keeps every scan endpoint constrained once the
# chains are stitched without binding the layout.
set scan_core_in  {}
set scan_core_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend scan_core_in  {*}[get_ports "scan_in\[$chain\]"]
  lappend scan_core_out {*}[get_ports "scan_out\[$chain\]"]
}
set scan_reg_in   [get_ports {scan_in[19]}]
set scan_reg_out  [get_ports {scan_out[19]}]

set_input_delay  {*}$core -max [expr {0.10 * $core_period}] $scan_core_in
set_input_delay  {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max [expr {0.10 * $core_period}] $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay  {*}$reg  -max [expr {0.10 * $reg_period}]  $scan_reg_in
set_input_delay  {*}$reg  -min 0 $scan_reg_in
set_output_delay {*}$reg  -max [expr {0.10 * $reg_period}]  $scan_reg_out
set_output_delay {*}$reg  -min 0 $scan_reg_out

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

source [file join [file dirname [info script]] rob_crossings.sdc]
