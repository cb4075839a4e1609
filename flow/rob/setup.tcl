# ----------------------------------------------------------------------------
# setup.tcl
# Layout settings of the top
# ----------------------------------------------------------------------------

set flow_lib [file join [file dirname [info script]] .. lib]
foreach script {kit.tcl stage.tcl scan.tcl clock.tcl vt.tcl} {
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

# Setup repair also reads the late change's completion budget of 50% and
# a margin, because its ECO may move no clock cell or flop (design review
# V2). Sign-off, the stage's final report and the views keep the 40%.
set repair_sdc constraints/rob_func_repair.sdc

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
set south_strip [expr {$north_strip + $channel_y}]

set slice_master rob_slice
set slice_halo   0.54

# lower edge of a row of slices, rows counted from the south
proc row_y {row} {
  global south_strip channel_y slice_master
  set height [ord::dbu_to_microns [[[ord::get_db] findMaster $slice_master] getHeight]]
  return [expr {$south_strip + ($row - 1) * ($height + $channel_y)}]
}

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

# Allocation words by slice, and the channel mouth (named by the row below
# it) through which each slice's word enters. The handshake pins sit
# between the words of slices 4 and 5.
set alloc_payload_width 52
set alloc_share_width   12
set alloc_header_lsb    416
set alloc_mouths        {3 {4 5} 4 {0 1 2 3} 5 {6 7}}
set alloc_handshake_row 3

# Input strips held by fences in bands beside their pins: each allocation
# strip in the west end of its mouth's channel, the completion strip along
# the south edge, and the fault-record strips along the notch edges. The
# legalizer keeps every other cell out of a fence, so the bands are no
# larger than their strips need.
set alloc_strip_length 24.0
set cmp_stretch        {24.0 208.0}
set cmp_registers      {u_io.cmp_valid_q* u_io.cmp_slot_q* u_io.slice_cmp_*}
set strip_depth        5.4

# The fault records are fenced in segments of this many registers.
set record_width   64
set record_segment 16

# Soft blockages keep logic out of the channels that hold slice pins, east
# of the allocation strips. Repair and the tree may still put cells there.
set pin_channel_rows {1 3 5}

set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25

set pin_min_spacing 2

# The router takes the notch for a wide obstruction, so the fault-record
# pins stand this far inside its edges (the kit asks 0.072 um beside wide
# metal), and this far from the M5 straps.
set notch_pin_inset     0.08
set notch_pin_clearance 0.15

# ============================================================================
# Power grid
# ============================================================================

# The IR analysis loads each slice's whole power at the centre of each of
# its M6 supply pins, which lie on the column's centre line (x = 62.208
# and 198.624 um, 136.416 um apart). The M7 and M9 pitches divide that
# distance, so both columns get the same straps: an M7 VSS and VDD pair
# 0.408 um either side of each centre line, and an M9 pair 0.73 um
# either side, under the feed points over the load. M8 is 2.0 um wide, the
# most that the kit allows, with the 1.0 um that it asks beside wide
# metal. M9 is split into straps under 1 um wide, which may stand 0.5 um
# apart, so that each 16 um feed point covers three straps of its rail.
set rail_pitch 0.54
set m5_strap   {width 0.12  spacing 0.072 pitch 5.4   offset 1.0}
set m6_strap   {width 0.288 spacing 0.096 pitch 5.4   offset 1.0}
set m7_strap   {width 0.544 spacing 0.272 pitch 5.684 offset 4.96}
set m8_strap   {width 2.0   spacing 1.0   pitch 8.0   offset 4.0}
set m9_strap   {width 0.96  spacing 0.5   pitch 4.263 offset 1.796}

# ============================================================================
# Placement
# ============================================================================

set place_density 0.35
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* *DHLx* *DLLx*}
set sync_pattern  *sync*

set scan_enable scan_en
set scan_chains {{16 clk} {17 clk} {18 clk} {19 reg_clk}}

# ============================================================================
# Clock tree
# ============================================================================

# The slice clock pins are reached 355 to 385 ps after the clock port
# and the top's registers 580 to 640 ps after it, so that the slice
# registers, the slice's own insertion behind its pins, line up with the
# top's. The flat maximum must stay 10 ps under its limit of 640 ps after
# routing. The slice's mean insertion is at most 235 ps, so that the
# latest pin and the slice's latest register stay 20 ps under 640 ps.
# Routing moved the estimate of the latest arrival by -17 ps at the top's
# registers and by +10.5 ps at a slice (the first build with trimmed
# chains, run 045), so the estimate may reach 625 ps at the top's
# registers and 618 ps at the slices'. The chains are trimmed to those
# aims once built, and the stage stops if its estimate leaves them.
# Routing moved the slice pins by -14 to +12 ps from the stage's
# estimate (run 62), so the pins aim at the middle of their range.
# The top's registers are aimed 12 ps behind the slices' registers,
# because their routed mean came out 19 to 21 ps under the estimate
# (runs 53 and 55) and so under the plan. Paths from the slices to the
# top's registers gain those 12 ps, and paths from the top's registers
# into the slices lose them.
set clock_name               core_clk
set clock_estimate_layers    {M6 M7}
set clock_buffers            {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer        BUFx16f_ASAP7_75t_L
set clock_branch_buffer      BUFx12f_ASAP7_75t_L
set clock_delay_cell         BUFx4f_ASAP7_75t_R
set clock_delay_step         20.0
set clock_fine_cell          BUFx6f_ASAP7_75t_L
set clock_fine_step          16.0
set clock_trim_tolerance     3.0
set clock_max_skew           30
set clock_balance_tolerance  15.0
set clock_slice_aim          374
set clock_top_lead           -12.0
set clock_flat_limit         640.0
set clock_flat_margin        10.0
set clock_route_allowance    {top 5.0 slice 12.0}
set clock_register_insertion {580 640}
set clock_slice_insertion    {355 385}
set slice_leaf_reach         80.0
set slice_clock_report       build/rob_slice/layout/final.clock.rpt

# The kit's hold delay cells are barred by the fractional-drive pattern
# above. They are freed for the input port buffers and for hold repair.
set hold_cell_patterns {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set input_port_cell    HB4xp67_ASAP7_75t_R
set enable_port_cell   BUFx4f_ASAP7_75t_L

set hold_margin  10
set setup_margin 10

# SLVT share that the routed top is brought under, well below the
# specification's 28% so that the late change keeps room, and the swaps
# tried at a time.
set slvt_aim   20.0
set slvt_batch 100

# Some layout tools buffer wires over hardened blocks against their
# neighbours' noise, which no limit of this design asks for. The tool's
# hook file turns that off, and without one this does nothing.
if {[info commands skip_noise_repair] eq ""} {
  proc skip_noise_repair {} {}
}

# ============================================================================
# Routing
# ============================================================================

set signal_layers          M2-M7
set clock_layers           M4-M7
set signal_estimate_layers {M6 M7}

# Each threshold voltage has its own implant layer, so every row gap is
# filled from the set of its neighbours' flavour.
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_*
                FILLERxp5_ASAP7_75t_*}
