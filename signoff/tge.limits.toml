# ------------------------------------------------------------------------------
# tge.limits.toml   Specification limits of the tge level
# ------------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling at twice the planned 80,000 placed cells
cells = 160000

[timing]
max_slew_ns = 0.120

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.690
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# West sample stream
[[timing.port]]
name     = "in_*"
modes    = ["func"]
input_ns = [0.0, 0.310]

# East output stream
[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.275]

# North register port
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------------------
# Layout and power
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_128x64 = 2.0, fakeregfile_64x64 = 1.5 }

# ------------------------------------------------------------------------------
# Latency and throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_latency_cycles"
min    = 3328
max    = 3328

[[goal]]
figure = "throughput_gsps"
value  = "3840 / (bench_block_interval_cycles * period_ns)"
min    = 1.67

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The block outline is fixed at RTL freeze: a 1.6:1 rectangle, long side west
# to east, whose core holds the frozen netlist's cells, taps and macros at 62%
# starting utilization (about 32,950 um2 of them, so a core of about
# 53,150 um2 and, with the core margins, a die of about 57,300 um2). The bounds
# allow 2% either way for the row and track grid.
[[goal]]
figure = "die_area_um2"
min    = 56200
max    = 58500

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.59
max    = 1.61
