# ----------------------------------------------------------------------------
# ports.sdc
# Port budgets of the next stepping, over the base constraints
# ----------------------------------------------------------------------------

# Read after the base's functional constraints. A new input or output
# delay on a port replaces the base's, so only the two changed budgets
# are given here.

set core_clock  core_clk
set core_period 909

source /opt/signoff/sdc.tcl
set core [at_mean_arrival $core_clock]

# ============================================================================
# Completion
# ============================================================================

set cmp_in [get_ports {cmp_valid[*] cmp_data[*]}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $cmp_in
set_input_delay {*}$core -min 0 $cmp_in

# ============================================================================
# Commit
# ============================================================================

set commit_out [get_ports {commit_mask[*] commit_checkpoint[*] commit_mapping[*]}]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $commit_out
set_output_delay {*}$core -min 0 $commit_out
