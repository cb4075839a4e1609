# ----------------------------------------------------------------------------
# place.tcl
# Slice placement, scan stitching and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan ss
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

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

estimate_parasitics -placement
repair_design
repair_timing -setup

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
