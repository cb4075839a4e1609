# ----------------------------------------------------------------------------
# setup.tcl
# Slice settings of the bad floorplan case
# ----------------------------------------------------------------------------

set utilization   0.62
set macro_master  fakeregfile_128x64
set signal_layers M2-M7
set sync_pattern  *sync*
set scan_chains   {{0 clk} {1 clk}}
