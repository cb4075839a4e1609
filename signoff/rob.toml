# ----------------------------------------------------------------------------
# rob.toml
# Sign-off configuration of the top
# ----------------------------------------------------------------------------

include = "signoff/rob.limits.toml"
design = "design.json"

# Folder of the slice's abstract and timing views; an early run may point
# it at views of an earlier slice stage.
[vars]
slice_views = "build/rob_slice/layout"

[files]
synth = "build/rob/synth/rob.v"
def   = "build/rob/layout/final.def"
gds   = "build/rob/layout/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rob_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rob_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# The specification leaves the scan ports and the shift mode to the team.
# In shift the tester drives and samples every port at 40% of the period.
# In functional mode the scan ports carry no function and keep 10%.
[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_pct  = [0, 10]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0, 10]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# The slice views are written by the slice's layout flow.
[[macro]]
name = "rob_slice"
lef  = "$slice_views/rob_slice.lef"
gds  = "build/rob_slice/layout/final.gds"
lib  = { slow = "$slice_views/rob_slice_ss.lib", typical = "$slice_views/rob_slice_tt.lib", fast = "$slice_views/rob_slice_ff.lib" }

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset input is asynchronous and enters only its two-flop synchronizer u_io.u_core_sync"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
modes  = ["func"]
reason = "the register port reset input is asynchronous and enters only its two-flop synchronizer u_io.u_reg_sync"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_regport.pending"]
gated_by = ["u_io.core_reset_n"]
reason   = "the reg_clk side's pending request reaches the core side through the two-flop synchronizer u_regport.u_request_sync, which the released core reset clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.core_ack", "u_io.core_reset_n"]
reason = "the core acknowledge and the core domain's reset state reach the reg_clk side through the two-flop synchronizers u_regport.u_ack_sync and u_regport.u_up_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.write_q", "u_regport.address_q", "u_regport.wdata_q"]
reason = "the request fields are held while the request is pending and are read by the core side only once u_regport.u_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.core_rdata"]
reason = "the read data is held from the core acknowledge on and is loaded into reg_rdata only once u_regport.u_ack_sync shows the acknowledge"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "in shift the reset synchronizers are scan flops whose scan inputs bypass the reset path, so the reset scheme does not hold; the resets are static while the chains shift"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the twenty chains stitched after placement; the RTL has the scan ports with scan_out tied low"
