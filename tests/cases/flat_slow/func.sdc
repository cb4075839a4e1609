# ----------------------------------------------------------------------------
# func.sdc
# Core clock of the slow two-level case
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
