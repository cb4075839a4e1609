# ----------------------------------------------------------------------------
# rob_crossings.sdc
# Bounds on the register port crossings and reset inputs
# ----------------------------------------------------------------------------

# Every crossing is bounded by one period of its destination clock, counted
# from the launching register without clock latency. Hold is cut on these
# paths alone, because a synchronizer or a held request field makes the
# arrival time irrelevant to the function.

# ============================================================================
# Reset inputs
# ============================================================================

# rst_n is asynchronous and enters only the core reset synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks $core_clock]
# rst_n is resolved by its two-flop synchronizer, so it has no hold check.
set_false_path -hold -from [get_ports rst_n] -to [get_clocks $core_clock]

# reg_rst_n is asynchronous and enters only the register port's reset synchronizer.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_clocks $reg_clock]
# reg_rst_n is resolved by its two-flop synchronizer, so it has no hold check.
set_false_path -hold -from [get_ports reg_rst_n] -to [get_clocks $reg_clock]

# ============================================================================
# Register port, reg_clk to core_clk
# ============================================================================

set request_sync   [get_pins {u_regport.u_request_sync.meta*/D}]
set request_fields [get_cells {u_regport.write_q* u_regport.address_q* u_regport.wdata_q*}]

# The pending request enters the core side through a two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks $reg_clock] -to $request_sync
# The request synchronizer resolves metastability, so it has no hold check.
set_false_path -hold -from [get_clocks $reg_clock] -to $request_sync

# The write, address and data fields are held while the request is
# pending, and the core side reads them only once the synchronized
# request is seen.
set_max_delay $core_period -ignore_clock_latency -from $request_fields -to [get_clocks $core_clock]
# The held fields are stable whenever the core side reads them, so they have no hold check.
set_false_path -hold -from $request_fields -to [get_clocks $core_clock]

# ============================================================================
# Register port, core_clk to reg_clk
# ============================================================================

set answer_sync [get_pins {u_regport.u_ack_sync.meta*/D u_regport.u_up_sync.meta*/D}]
set answer_data [get_cells {u_regport.core_rdata*}]

# The acknowledge and the core domain's reset state enter the reg_clk side
# through two-flop synchronizers.
set_max_delay $reg_period -ignore_clock_latency -from [get_clocks $core_clock] -to $answer_sync
# The answer synchronizers resolve metastability, so they have no hold check.
set_false_path -hold -from [get_clocks $core_clock] -to $answer_sync

# The read data is held from the core's acknowledge on, and reg_rdata
# loads it only once the synchronized acknowledge is seen.
set_max_delay $reg_period -ignore_clock_latency -from $answer_data -to [get_clocks $reg_clock]
# The held read data is stable whenever reg_rdata loads it, so it has no hold check.
set_false_path -hold -from $answer_data -to [get_clocks $reg_clock]
