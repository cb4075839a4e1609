# ----------------------------------------------------------------------------
# setup.tcl
# Layout settings of the top
# ----------------------------------------------------------------------------

set flow_lib [file join [file dirname [info script]] .. lib]
foreach script {kit.tcl stage.tcl scan.tcl} {
  source [file join $flow_lib $script]
}

# ============================================================================
# Design
# ============================================================================

set design   rob
set netlist  [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/rob/synth/rob.v"}]
set sdc      [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/rob_func.sdc"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/rob/layout"}]
set threads  [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

set slice_dir  build/rob_slice/layout
set block_lefs [list [file join $slice_dir rob_slice.lef]]
set block_libs [dict create \
  ss [list [file join $slice_dir rob_slice_ss.lib]] \
  ff [list [file join $slice_dir rob_slice_ff.lib]]]

set_thread_count $threads

# ============================================================================
# Floorplan
# ============================================================================

# Channel widths. The vertical channel between the columns runs on as the
# strip along the notch's west edge, and the east strip matches it, so the
# notch is exactly the north-east quarter. Widths keep the slices on the
# M5 pitch (0.048) across and on the row pitch (0.27) upward.
set channel_x   12.0
set channel_y   11.88
set north_strip 11.88

set slice_master rob_slice
set slice_halo   0.54

# position: column (west or east) and row, counted from the south
set slice_positions {
  u_slice_0 west 1
  u_slice_1 west 2
  u_slice_2 east 1
  u_slice_3 east 2
  u_slice_4 west 3
  u_slice_5 west 4
  u_slice_6 west 5
  u_slice_7 west 6
}

# The commit output registers are held in the west end of the north
# strip, at the corner nearest both the commit pins and the west-edge
# stretch kept for them in the next stepping.
set commit_registers u_io.commit_*
set commit_region    48.0

set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25

set pin_min_spacing 2

# ============================================================================
# Power grid
# ============================================================================

set rail_pitch 0.54
set m5_strap   {width 0.12  spacing 0.072 pitch 5.4  offset 1.0}
set m6_strap   {width 0.288 spacing 0.096 pitch 5.4  offset 1.0}
set m7_strap   {width 0.544 spacing 0.272 pitch 10.8 offset 3.0}
set m8_strap   {width 1.6   spacing 0.8   pitch 21.6 offset 4.0}
set m9_strap   {width 1.6   spacing 0.8   pitch 21.6 offset 4.0}

# ============================================================================
# Placement
# ============================================================================

set place_density 0.60
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* *DHLx* *DLLx*}
set sync_pattern  *sync*

set scan_enable scan_en
set scan_chains {{16 clk} {17 clk} {18 clk} {19 reg_clk}}

# ============================================================================
# Routing
# ============================================================================

set signal_layers M2-M7
set clock_layers  M4-M7
