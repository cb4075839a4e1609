# ----------------------------------------------------------------------------
# rob_slice_eco.toml
# Sign-off configuration of the slice's ECO revision
# ----------------------------------------------------------------------------

include = ["signoff/rob_slice.limits.toml", "signoff/rob_slice_common.toml"]

# The slice's ports and budgets are those of the base, because the
# block's completion inputs and commit outputs are registered in the
# top. The revision is written by the ECO flow from the base's routed
# database, and the netlist is proved against the base's synthesis.
[files]
synth = "build/rob_slice/synth/rob_slice.v"
def   = "build/eco/rob_slice/final.def"
gds   = "build/eco/rob_slice/final.gds"

# ============================================================================
# Frozen base
# ============================================================================

# The revision's DEF equals the base's, which sign-off refuses as a
# start, so the start is the base's routed netlist and the kinds that a
# netlist can show are kept. That nothing else moved is shown by the
# ECO's changed-instance report.
[frozen]
start  = "build/rob_slice/layout/final.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "the next stepping changes nothing at the slice, so every port, cell, connection and clock-tree cell of the routed base stays"

# ============================================================================
# Targets of the ECO
# ============================================================================

# At most 2% of the instances of the routed base may be added, resized
# or moved. The instances are counted as the changed-instance report
# counts them: every instance of the routed base but the fill and decap
# cells, that is standard cells, well taps, tie cells and the two
# register files (25,096 on the base of release 1.3, so 501). A netlist start measures no moves, which the
# changed-instance report counts (none).
[[goal]]
figure = "eco_changed_cells"
value  = "cells_added + cells_resized"
max    = 501
