# ----------------------------------------------------------------------------
# place.tcl
# Slice placement, scan stitching and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan ss
power_aware_repair
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Design repair skips a net held by case analysis, so the flow leaves the
# scan enable free and its buffer tree gets repaired. Sign-off holds it
# in each mode.
unset_case_analysis [get_ports $scan_enable]

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place_density

# ============================================================================
# Scan chains
# ============================================================================

scan_stitch $scan_chains $sync_pattern
global_placement -incremental -density $place_density

# ============================================================================
# Repair
# ============================================================================

# Every port gets its own buffer beside the pin, so that the top sees one
# known load and drive at each pin.
buffer_ports
buffer_bare_inputs $port_buffer_cell
set port_cells [port_buffers]
set_dont_touch [get_cells $port_cells]
hold_port_nets $port_cells

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_setup_lvt_first

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place

# ============================================================================
# Congestion
# ============================================================================

# A trial global route after the save gives the overflow that the
# placement leaves for routing.
global_route -allow_congestion -congestion_report_file [file join $flow_dir place.congestion.rpt]
