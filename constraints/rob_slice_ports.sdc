# ----------------------------------------------------------------------------
# rob_slice_ports.sdc
# Environment and port budgets of the slot slice
# ----------------------------------------------------------------------------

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

# The register file macro has a typical view only, so it takes twice the
# derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Ports
# ============================================================================

source /opt/signoff/sdc.tcl
set slice [at_mean_arrival $clock]

# Every input comes from a top register, with its wire across the L, and
# arrives after 40% of the period.
set top_in [get_ports {
  rst_n
  scan_in[*]
  alloc_valid alloc_index[*] alloc_live alloc_word[*]
  cmp_valid[*] cmp_group[*] cmp_fault[*] cmp_refetch[*] cmp_cause[*]
  lsf_record[*]
  head[*] flush_valid flush_mask[*] retire_valid retire_group[*]
}]
set_input_delay {*}$slice -max [expr {0.40 * $period}] $top_in
set_input_delay {*}$slice -min 0 $top_in

# Every output leaves a slice register. The top then needs 60% of the
# period for its wire, the retire logic and the setup of the head register
# on the next-head loop, and for the redirect add on the retire fields.
set top_out [get_ports {
  scan_out[*]
  win_valid[*] win_ready[*] win_stop[*]
  out_live out_mapping[*] out_share[*] out_pc_offset[*] out_cause[*] out_address[*]
  rst_done
}]
set_output_delay {*}$slice -max [expr {0.60 * $period}] $top_out
set_output_delay {*}$slice -min 0 $top_out
