# ----------------------------------------------------------------------------
# rob_slice_func.sdc
# Functional-mode constraints of the slot slice
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

set clock  core_clk
set period 909

create_clock -name $clock -period $period [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Functional operation: the scan muxes and the clock gates' test enables
# are held off, so only functional paths are timed.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Environment and ports
# ============================================================================

source [file join [file dirname [info script]] rob_slice_ports.sdc]
