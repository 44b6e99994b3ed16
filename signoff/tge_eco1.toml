# ------------------------------------------------------------------------------
# tge_eco1.toml   Sign-off configuration of ECO 1 on the tge level
# ------------------------------------------------------------------------------

include = "signoff/tge.limits.toml"
design  = "eco/design.json"

[files]
synth = "build/eco1/flow/synth.v"
def   = "build/eco1/flow/final.def"
gds   = "build/eco1/flow/final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = [
    # new registers, clocked from register-unit leaf nets
    "u_regs.reg_clock_toggle$_DFF_P_",
    'u_regs.toggle_count\[0\]$_DFFE_PP_',
    'u_regs.toggle_count\[1\]$_DFFE_PP_',
    "u_regs.toggle_seen$_DFF_P_",
    "u_regs.u_sync_toggle.stage1$_DFF_P_",
    "u_regs.u_sync_toggle.stage2$_DFF_P_",
    # gates of the old cones, which drive nothing after the change
    "_222844_", "_222845_", "_254288_", "_254289_", "_254291_", "_271138_", "_271139_", "_271635_",
    "_271671_", "_271672_", "_271673_", "_271674_", "_271693_", "_271727_", "_271728_", "_271729_",
    "_271730_", "_271731_", "_276007_", "_276055_", "_276056_", "_276057_", "_276058_", "_276133_",
    "_276134_", "_276135_", "_276136_", "_276137_", "_276138_", "_276139_", "_276450_", "_276452_",
    "_276453_", "_276454_", "_276455_", "_276456_", "_277317_", "_277318_", "_277410_", "_277411_",
    "_277412_", "_277413_", "_277414_", "_277545_", "_277546_", "load_slew42455", "load_slew42457",
    "load_slew42458", "load_slew42459", "load_slew42460", "rebuffer12692", "rebuffer12693",
    "rebuffer12694", "rebuffer12695", "rebuffer34478", "rebuffer42690", "rebuffer42876",
    "rebuffer47213",
]
reason = "ECO 1 adds six registers and the cones of the 48 register inputs that they reach, removes the gates of the old cones and refills the rows around the new cells; the added cells and nets (eco1_*) and the rerouted nets change nothing that is frozen, so only the removed cells and the new clock sinks are listed, and the stage log names the rest"

# ------------------------------------------------------------------------------
# Targets of the ECO plan
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 170

[[goal]]
figure = "cells_removed"
max    = 120

[[goal]]
figure = "cells_resized"
max    = 10

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 450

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
# Hand-off views of release 1.1
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/eco1/tge.lef"
built     = "build/eco1/views/tge.lef"

[[rebuilt]]
committed = "views/eco1/tge_slow.lib"
built     = "build/eco1/views/tge_slow.lib"

[[rebuilt]]
committed = "views/eco1/tge_fast.lib"
built     = "build/eco1/views/tge_fast.lib"

[[rebuilt]]
committed = "views/eco1/tge_func_slow.sdc"
built     = "build/eco1/views/tge_func_slow.sdc"

[[rebuilt]]
committed = "views/eco1/tge_func_fast.sdc"
built     = "build/eco1/views/tge_func_fast.sdc"

[[rebuilt]]
committed = "views/eco1/tge_shift_slow.sdc"
built     = "build/eco1/views/tge_shift_slow.sdc"

[[rebuilt]]
committed = "views/eco1/tge_shift_fast.sdc"
built     = "build/eco1/views/tge_shift_fast.sdc"

[[rebuilt]]
committed = "views/eco1/tge_pin_order.txt"
built     = "build/eco1/views/tge_pin_order.txt"

# ------------------------------------------------------------------------------
# Faults of ECO 1
# ------------------------------------------------------------------------------

# The register unit of release 1.0 in the ECO bench: the reset runs above a
# reg_clk period of 6.2 ns must fail, 7.0 ns first.
[[fault]]
name  = "frozen_register_unit"
build = "cp rtl/tge_regs.v rtl/tge_sync.v build/eco1/source/rtl/"
fails = "bench"

# A wait of one toggle change: with the synchronizer uncertainty on, the
# reset runs at 16 and 100 ns must see a second execution.
[[fault]]
name  = "count_one"
build = 'sed -i "s/(toggle_count == 2.d3)/(|toggle_count)/" build/eco1/source/rtl/tge_regs.v'
fails = "bench"

# Mutants of the new logic
[[fault]]
name  = "toggle_stopped"
build = 'sed -i "s/reg_clock_toggle <= ~reg_clock_toggle;/reg_clock_toggle <= reg_clock_toggle;/" build/eco1/source/rtl/tge_regs.v'
fails = "bench"

[[fault]]
name  = "toggle_seen_low"
build = 'sed -i "s/toggle_seen <= toggle_sync;/toggle_seen <= 0;/" build/eco1/source/rtl/tge_regs.v'
fails = "bench"

[[fault]]
name  = "count_bit_zero_low"
build = 'sed -i "s/toggle_count <= toggle_count + 2.d1;/toggle_count <= toggle_count + 2;/" build/eco1/source/rtl/tge_regs.v'
fails = "bench"
