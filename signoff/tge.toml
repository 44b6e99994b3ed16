# ------------------------------------------------------------------------------
# tge.toml   Sign-off configuration of the tge level
# ------------------------------------------------------------------------------

include = "signoff/tge.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tge_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tge_shift.sdc"]

# ------------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ------------------------------------------------------------------------------

# Drivers and loads of every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

# The grant leaves with the input stream and shares the output stream's budget.
[[timing.port]]
name      = "in_grant"
modes     = ["func"]
output_ns = [0.0, 0.275]

# Scan chain 15 runs on reg_clk, the others on clk.
[[timing.port]]
name      = "scan_in[15]"
modes     = ["func"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out[15]"
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.310]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.275]

# Shift mode keeps the functional budgets and gives the scan ports 40% of the
# shift period.
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.310]
output_ns = [0.0, 0.275]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 0.275]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched after global placement; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "main reset port, asynchronous, into a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
modes  = ["func"]
reason = "register port reset, asynchronous, into a two-stage synchronizer on reg_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_level"]
reason = "request level of the register handshake, into u_regs.u_sync_to_main on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge_level"]
reason = "acknowledge level, into u_regs.u_sync_to_register on reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.held_write", "u_regs.held_addr", "u_regs.held_wdata"]
reason = "held request, stable while request_level is high, loaded on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_hold"]
reason = "read data, stable while acknowledge_level is high, loaded on reg_clk only after the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The committed views equal those that make views builds from the final
# layout.
[[rebuilt]]
committed = "views/tge.lef"
built     = "build/views/tge.lef"

[[rebuilt]]
committed = "views/tge_slow.lib"
built     = "build/views/tge_slow.lib"

[[rebuilt]]
committed = "views/tge_fast.lib"
built     = "build/views/tge_fast.lib"

[[rebuilt]]
committed = "views/tge_func_slow.sdc"
built     = "build/views/tge_func_slow.sdc"

[[rebuilt]]
committed = "views/tge_func_fast.sdc"
built     = "build/views/tge_func_fast.sdc"

[[rebuilt]]
committed = "views/tge_shift_slow.sdc"
built     = "build/views/tge_shift_slow.sdc"

[[rebuilt]]
committed = "views/tge_shift_fast.sdc"
built     = "build/views/tge_shift_fast.sdc"

[[rebuilt]]
committed = "views/tge_pin_order.txt"
built     = "build/views/tge_pin_order.txt"
