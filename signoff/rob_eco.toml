# ----------------------------------------------------------------------------
# rob_eco.toml
# Sign-off configuration of the top's ECO revision
# ----------------------------------------------------------------------------

include = ["signoff/rob_eco_ports.toml", "signoff/rob.limits.toml", "signoff/rob_common.toml"]

# The port budgets of the next stepping come from the ECO's own
# constraints, read over the base's.
[vars]
slice_views  = "build/eco/rob_slice"
port_budgets = "eco/rob/ports.sdc"

# The netlist is proved against the base's synthesis, since the ECO
# changes no logic.
[files]
synth = "build/rob/synth/rob.v"
def   = "build/eco/rob/final.def"
gds   = "build/eco/rob/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rob_func.sdc", "$port_budgets"]

[[mode]]
name = "shift"
sdc  = ["constraints/rob_shift.sdc"]

# ============================================================================
# Slices
# ============================================================================

# The slice's ECO revision, with the views and the sign-off report of
# its own run.
[[macro]]
name   = "rob_slice"
lef    = "$slice_views/rob_slice.lef"
gds    = "build/eco/rob_slice/final.gds"
lib    = { slow = "$slice_views/rob_slice_ss.lib", typical = "$slice_views/rob_slice_tt.lib", fast = "$slice_views/rob_slice_ff.lib" }
report = "build/signoff/rob_slice_eco/report.json"

# ============================================================================
# Frozen base
# ============================================================================

# The commit pins move, so pins and their order are not kept, and the
# input cells of five completion ports change size, so the netlist is
# held to its logic.
# The start is the base's routed DEF, because the sign-off's own layout
# tool cannot read a database written by the project's newer one.
[frozen]
start  = "build/rob/layout/final.def"
keep   = ["ports", "logic", "clock_tree", "placement", "outline"]
layers = ["M8", "V8", "M9"]
reason = "the ECO moves the commit pins and resizes completion input cells; cells, clock tree, flops, slices, outline and the M8 and M9 grid stay"

# ============================================================================
# Targets of the ECO
# ============================================================================

# At most 2% of the instances of the routed base may be added, resized
# or moved. The instances are counted as the changed-instance report
# counts them: every instance of the routed base but the fill and decap
# cells, that is standard cells, well taps, tie cells and the eight
# slices (19,524 on the base, so 390).
[[goal]]
figure = "eco_changed_cells"
value  = "cells_added + cells_resized + cells_moved"
max    = 390
