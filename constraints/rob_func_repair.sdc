# ----------------------------------------------------------------------------
# rob_func_repair.sdc
# Completion budget of the late change for setup repair
# ----------------------------------------------------------------------------

# Read by the top's layout stages after the functional constraints, never
# by sign-off or the hand-off views. The late change tightens the
# completion inputs to 50% of the period, and its ECO may not move a
# clock cell or flop, so the base is repaired against that budget and a
# margin now. The base's own budget of 40% stays in its sign-off.

set core_clock    core_clk
set core_period   [get_property [get_clocks $core_clock] period]
set repair_margin 10

source /opt/signoff/sdc.tcl
set core [at_mean_arrival $core_clock]

# ============================================================================
# Completion
# ============================================================================

set cmp_in [get_ports {cmp_valid[*] cmp_data[*]}]
set_input_delay {*}$core -max [expr {0.50 * $core_period + $repair_margin}] $cmp_in
set_input_delay {*}$core -min 0 $cmp_in

# ============================================================================
# Load-store fault records
# ============================================================================

# The records land behind the record gates, whose clock comes early, and
# the late change's rerouting took 3.5 ps from them in the ECO revision's
# flat timing (run 66), so repair keeps a margin on them too.
set lsf_in [get_ports {lsf_record[*]}]
set_input_delay {*}$core -max [expr {0.50 * $core_period + $repair_margin}] $lsf_in
set_input_delay {*}$core -min 0 $lsf_in
