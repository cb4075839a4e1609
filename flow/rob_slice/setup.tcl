# ----------------------------------------------------------------------------
# setup.tcl
# Layout settings of the slot slice
# ----------------------------------------------------------------------------

set flow_lib [file join [file dirname [info script]] .. lib]
foreach script {kit.tcl stage.tcl scan.tcl clock.tcl vt.tcl} {
  source [file join $flow_lib $script]
}

# ============================================================================
# Design
# ============================================================================

set design   rob_slice
set netlist  [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/rob_slice/synth/rob_slice.v"}]
set sdc      [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/rob_slice_func.sdc"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/rob_slice/layout"}]
set threads  [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set block_lefs {}
set block_libs {}

set_thread_count $threads

# ============================================================================
# Floorplan
# ============================================================================

# The outline was derived from the synthesized area at 62% utilization
# and an aspect of 3 until RTL freeze, and is fixed since. An empty
# core_size derives it again.
set utilization  0.62
set aspect       3.0
set core_size    {122.256 41.040}
set core_margin  1.08
set width_grid   1.728
set height_grid  0.54

set macro_master      fakeregfile_128x64
set macro_west        *payload*
set macro_east        *fault*
set macro_halo        1.08
set macro_pin_band    4.0
set macro_track_pitch 0.048
set macro_pin_offset  0.060

set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25

set pin_edge        top
set pin_layer       M5
set pin_min_spacing 2

# ============================================================================
# Power grid
# ============================================================================

set rail_pitch   0.54
set strap_width  {M5 0.12 M6 0.288}
set strap_pitch  {M5 5.4 M6 10.8}
set strap_offset {M5 2.0 M6 2.0}

# ============================================================================
# Placement
# ============================================================================

set place_density 0.70
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* *DHLx* *DLLx*}
set sync_pattern  *sync*

# Repair keeps this share of the slew and load limits in hand, because the
# extracted wires of long nets come out above the estimate.
set slew_margin 15
set cap_margin  15

set port_buffer_cell BUFx2_ASAP7_75t_L

set scan_enable scan_en
set scan_chains {{0 clk} {1 clk}}

# ============================================================================
# Clock tree
# ============================================================================

set clock_name        core_clk
set clock_wire_layer  M5
set clock_buffers     {BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_max_skew    40
set clock_skew_limit  50
set clock_delay_cell  BUFx4f_ASAP7_75t_R
set clock_insertion   {210 235}

# Delay cells of about 22 ps go ahead of the tree until the mean is
# within half a cell of the aim. The aim keeps the mean off the 235 ps
# edge of the range, which a third cell would reach (run 62).
set clock_aim         221

# The completion and flush inputs end at registers that the tree reaches
# early, behind the window's and status' clock gates. The tree may spend
# this much skew on them, within the slice's share of the skew.
set clock_useful_skew 30

set hold_margin  10
set setup_margin 10

# At 909 ps the completion decode closes only with the repair's extra
# rounds and placement around the new logic.
layout_effort high

# SLVT share that the routed slice is brought under, well below the
# specification's 28% so that the late change keeps room, and the swaps
# tried at a time.
set slvt_aim   20.0
set slvt_batch 100

# ============================================================================
# Routing
# ============================================================================

set signal_layers M2-M6
set clock_layers  M4-M6

# Each threshold voltage has its own implant layer, so every row gap is
# filled from the set of its neighbours' flavour.
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_*
                FILLERxp5_ASAP7_75t_*}
