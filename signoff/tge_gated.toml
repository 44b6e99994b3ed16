# ------------------------------------------------------------------------------
# tge_gated.toml   Sign-off configuration of release 2.0 on the tge level
# ------------------------------------------------------------------------------

include = "signoff/tge.limits.toml"
design  = "eco/design.json"

[files]
synth = "build/gated/flow/synth.v"
def   = "build/gated/flow/final.def"
gds   = "build/gated/flow/final.gds"

# ------------------------------------------------------------------------------
# Footprint of release 1.0
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "release 2.0 is a new layout of release 1.1's function with inferred clock gates, and must fit release 1.0's footprint: the same outline, ports, pins and pin order, and the same M8 and M9 power straps, so that the chip takes it in 1.1's place"

# ------------------------------------------------------------------------------
# Target of the release
# ------------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 172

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
scheme = "synchroniser"
from   = ["u_regs.reg_clock_toggle"]
reason = "register clock toggle, into u_regs.u_sync_toggle on clk; the main side counts its changes after a main reset"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.held_write", "u_regs.held_addr", "u_regs.held_wdata"]
reason = "held request, stable while request_level is high, loaded on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_hold"]
reason = "read data, stable while acknowledge_level is high, loaded on reg_clk only after the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Hand-off views of release 2.0
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/gated/tge.lef"
built     = "build/gated/views/tge.lef"

[[rebuilt]]
committed = "views/gated/tge_slow.lib"
built     = "build/gated/views/tge_slow.lib"

[[rebuilt]]
committed = "views/gated/tge_fast.lib"
built     = "build/gated/views/tge_fast.lib"

[[rebuilt]]
committed = "views/gated/tge_func_slow.sdc"
built     = "build/gated/views/tge_func_slow.sdc"

[[rebuilt]]
committed = "views/gated/tge_func_fast.sdc"
built     = "build/gated/views/tge_func_fast.sdc"

[[rebuilt]]
committed = "views/gated/tge_shift_slow.sdc"
built     = "build/gated/views/tge_shift_slow.sdc"

[[rebuilt]]
committed = "views/gated/tge_shift_fast.sdc"
built     = "build/gated/views/tge_shift_fast.sdc"

[[rebuilt]]
committed = "views/gated/tge_pin_order.txt"
built     = "build/gated/views/tge_pin_order.txt"
