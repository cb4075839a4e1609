# ----------------------------------------------------------------------------
# cts.tcl
# Slice clock tree, root delay and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage place {ss ff}
power_aware_repair
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Design repair skips a net held by case analysis, so the flow leaves the
# scan enable free and its buffer tree gets repaired. Sign-off holds it
# in each mode.
unset_case_analysis [get_ports $scan_enable]

# ============================================================================
# Tree
# ============================================================================

# The macro clock pins hang behind their wrapper's clock gates, so the tree
# builder takes them as leaves of gated branches, like the registers there.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[tree_skew_options $clock_max_skew $clock_useful_skew]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Root delay
# ============================================================================

# The tree alone is shorter than the slice's share of the insertion delay.
# Buffers go on the clock pin's net, ahead of the tree's root, until the
# mean at SS is within half a buffer of the aim. A buffer is taken to add
# 20 ps until the first one is measured.
set block [ord::get_db_block]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 1.0}]

set mean [lindex [dict get [report_clock_figures cts_tree $clock_name] ss] 2]
set stage_delay 20.0
set delay_cells 0
while {$mean < $clock_aim - $stage_delay / 2} {
  set port_net [[$block findBTerm clk] getNet]
  insert_buffer -buffer_cell $clock_delay_cell -net [$port_net getName] \
    -location [list $port_x [expr {$port_y - $delay_cells * 0.54}]] \
    -buffer_name clkdelay_$delay_cells -net_name clkdelay_$delay_cells
  incr delay_cells
  estimate_parasitics -placement
  set previous $mean
  set mean [lindex [dict get [report_clock_figures cts_delay $clock_name] ss] 2]
  set stage_delay [expr {$mean - $previous}]
  puts [format "cts: delay cell %d, mean insertion %.1f ps at ss" $delay_cells $mean]
  if {$delay_cells >= 8 && $mean < $clock_aim - $stage_delay / 2} {
    error "cts: eight delay cells do not reach the insertion aim"
  }
}

# ============================================================================
# Constraints after the tree
# ============================================================================

# The port budgets count from the registers' mean clock arrival, which
# the constraints find only once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_setup_lvt_first -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set figures [report_clock_figures cts $clock_name]
report_stage cts

check_clock_figures $figures $clock_insertion $clock_skew_limit

save_stage cts
