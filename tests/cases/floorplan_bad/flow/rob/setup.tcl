# ----------------------------------------------------------------------------
# setup.tcl
# Top settings of the bad floorplan case
# ----------------------------------------------------------------------------

set north_strip   11.88
set slice_master  rob_slice
set signal_layers M2-M7
set sync_pattern  *sync*
set scan_chains   {{16 clk} {17 clk} {18 clk} {19 reg_clk}}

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
