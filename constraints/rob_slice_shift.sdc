# ----------------------------------------------------------------------------
# rob_slice_shift.sdc
# Scan-shift constraints of the slot slice
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

set clock  scan_clk
set period 10000

create_clock -name $clock -period $period [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Shift: every scan flop takes its scan input and every clock gate is held
# open by its test enable, so the chains are timed end to end.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Environment and ports
# ============================================================================

source [file join [file dirname [info script]] rob_slice_ports.sdc]
