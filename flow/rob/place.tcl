# ----------------------------------------------------------------------------
# place.tcl
# Top placement, scan stitching and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan ss
set_dont_use $dont_use

# Top wires cross the slices on M7 and run in the channels on M4 to M6,
# so they are estimated on M6 and M7 rather than at the kit's averages.
set_wire_rc -signal -layers $signal_estimate_layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan enable is left free, so that repair gives it a buffer tree.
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
# Fences
# ============================================================================

# The fences have put the strips beside their pins. They go before repair,
# because the legalizer keeps every other cell out of a fence and repair
# would put its buffers into their drivers' fences.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_design
repair_setup_lvt_first

# ============================================================================
# Legalization
# ============================================================================

# Buffers that repair put over a slice move to the nearest channel, so
# setup is repaired once more from legal places.
detailed_placement
estimate_parasitics -placement
repair_setup_lvt_first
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
