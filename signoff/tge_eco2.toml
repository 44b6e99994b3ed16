# ------------------------------------------------------------------------------
# tge_eco2.toml   Sign-off configuration of ECO 2 on the tge level
# ------------------------------------------------------------------------------

include = "signoff/tge.limits.toml"
design  = "eco2/design.json"

[files]
synth = "build/eco2/flow/synth.v"
def   = "build/eco2/flow/final.def"
gds   = "build/eco2/flow/final.gds"

# ------------------------------------------------------------------------------
# Frozen layout of release 2.0
# ------------------------------------------------------------------------------

[frozen]
start  = "build/gated/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = [
    # new synchronizer flops, clocked from the leaf net of toggle_count
    "u_regs.u_sync_port_reset.stage1$_DFF_P_",
    "u_regs.u_sync_port_reset.stage2$_DFF_P_",
    # gates of the old cones, which drive nothing after the change
    "_188875_", "_189388_", "_218191_", "_218192_", "_218193_", "_218194_", "_218195_",
]
reason = "ECO 2 adds the two flops of the register port reset synchronizer on clk and the cones of the two toggle_count inputs that they reach, removes the gates of the old cones and refills the rows around the new cells; the added cells and nets (eco2_*) and the rerouted nets change nothing that is frozen, so only the removed cells and the new clock sinks are listed, and the stage log names the rest"

# ------------------------------------------------------------------------------
# Targets of the ECO plan
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 30

[[goal]]
figure = "cells_removed"
max    = 20

[[goal]]
figure = "cells_resized"
max    = 5

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 60

[[goal]]
figure = "power_mw"
max    = 172

# Skew of release 2.0 at the slow corner, by the project's clock check
[[goal]]
figure = "clock_skew_ns"
max    = 0.048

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
to     = ["u_regs.u_sync_port_reset.stage1"]
modes  = ["func"]
reason = "register port reset, asynchronous, also into u_regs.u_sync_port_reset on clk, whose output holds the main side's toggle count at zero while the port is low"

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
# Hand-off views of release 2.1
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/eco2/tge.lef"
built     = "build/eco2/views/tge.lef"

[[rebuilt]]
committed = "views/eco2/tge_slow.lib"
built     = "build/eco2/views/tge_slow.lib"

[[rebuilt]]
committed = "views/eco2/tge_fast.lib"
built     = "build/eco2/views/tge_fast.lib"

[[rebuilt]]
committed = "views/eco2/tge_func_slow.sdc"
built     = "build/eco2/views/tge_func_slow.sdc"

[[rebuilt]]
committed = "views/eco2/tge_func_fast.sdc"
built     = "build/eco2/views/tge_func_fast.sdc"

[[rebuilt]]
committed = "views/eco2/tge_shift_slow.sdc"
built     = "build/eco2/views/tge_shift_slow.sdc"

[[rebuilt]]
committed = "views/eco2/tge_shift_fast.sdc"
built     = "build/eco2/views/tge_shift_fast.sdc"

[[rebuilt]]
committed = "views/eco2/tge_pin_order.txt"
built     = "build/eco2/views/tge_pin_order.txt"

# ------------------------------------------------------------------------------
# Faults of ECO 2
# ------------------------------------------------------------------------------

# The register unit of release 2.0 in the ECO 2 bench: the held-request case
# of the resets runs must see the write that the register port reset cut
# executed after the main reset.
[[fault]]
name  = "release_2_0_register_unit"
build = "cp build/eco1/source/rtl/tge_regs.v build/eco1/source/rtl/tge.v build/eco2/source/rtl/"
fails = "bench"

# Mutants of the new logic, caught by the same case
[[fault]]
name  = "hold_removed"
build = 'sed -i "s/if (reset || !port_reset_sync_n) begin/if (reset) begin/" build/eco2/source/rtl/tge_regs.v'
fails = "bench"

[[fault]]
name  = "port_sync_released"
build = "sed -i \"s/(reg_port_rst_n),/(1'b1),/\" build/eco2/source/rtl/tge_regs.v"
fails = "bench"
