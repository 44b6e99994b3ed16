# ------------------------------------------------------------------------------
# settings.tcl   Floorplan, grid, placement and scan settings
# ------------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(BUILD_DIR)
set design_top   $::env(DESIGN_TOP)

# ------------------------------------------------------------------------------
# Core
# ------------------------------------------------------------------------------

# The core is sized from the netlist at this utilization, counting each flop
# as its scan twin and each macro at its own area, so that the halos count as
# free core. The aspect ratio is the die's, which the chip places.
set core_utilization 0.62
set die_aspect       1.6
set core_margin      4.32
set site_name        asap7sc7p5t
set site_width       0.054
set row_height       0.270
set core_step        2.16

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set bank_master    fakeram7_128x64
set window_master  fakeregfile_64x64
# Buffer and lane come from the hierarchical names (lane[k].u_bank_b<b>.u_ram,
# u_bank_b<b>_l<k>/u_ram or u_lane<k>...u_window_mem.u_ram).
set buffer_pattern {u_bank_b(\d+)}
set lane_pattern   {(?:lane\\?\[|u_lane|_l)(\d+)}
set macro_halo     2.0

# Lane 0 takes the southern band. The channel between the bank columns is
# 14 um of rows plus both halos, since shorter rows beside a macro get no taps.
set band_count     4
set bank_channel   18.0
set window_gap     2.0

# Bands 1 and 2 push their banks away from the band boundary, which opens the
# gap on the west edge for the in_ pins and their capture flops.
set bank_alignment {center low high center}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}
set stream_span           12.0
set register_span         48.0
set test_span             40.0

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set signal_layers   M2-M7
set clock_layers    M6-M7
set power_layers    {M8 M9}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set tap_master   TAPCELL_ASAP7_75t_L
set tap_distance 25

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Vertical M9 straps carry the supply to the M1 and M2 rails through via
# stacks. Their pitch must stay under the limit that the rail drop sets (see
# the power grid section of the specification) and is taken from the bank
# field, so that a strap pair crosses every macro column and the bank channel.
# A ring on M8 and M9 in the core margin ties the straps together; M8 runs
# nowhere over the rails, since it would stop their via stacks. Wires of 1 um
# and more need 1 um of spacing on M8 and M9.
set rail_width        0.018
set strap_width       1.6
set strap_spacing     1.0
set strap_pitch_limit 30.0
set pairs_per_bank     6
set stack_cut_pitch   0.114
set stack_columns     4
set ring_width        1.0
set ring_spacing      1.0
set ring_offset       1.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density    0.68
set slvt_limit       0.32
set scan_main_chains 15
set scan_chains      16
set main_clock_port     clk
set register_clock_port reg_clk
set scan_enable_port    scan_en

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The trunk and H-tree use strong LVT buffers, and the leaf trees LVT buffers
# from x4 up. The slew aim leaves a fifth of the 50 ps limit for routing.
set clock_root_cell     BUFx16f_ASAP7_75t_L
set clock_trunk_cell    BUFx12f_ASAP7_75t_L
set clock_leaf_cells    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_slew_aim      40
set clock_skew_limit    30
set gate_group_minimum  8
# Open gates on each tap's ungated registers: the trial r09a
# (TGE_OPEN_GATES=1, in a build folder of its own) needed more delay buffers
# than the tree without them, so they are off.
set open_gates [expr {[info exists ::env(TGE_OPEN_GATES)] && $::env(TGE_OPEN_GATES) eq "1"}]
set clock_tie_high_cell TIEHIx1_ASAP7_75t_L
set clock_tie_low_cell  TIELOx1_ASAP7_75t_L
set hold_margin         5

# Leaf roots are balanced at the slow corner by BUFx12f delay chains, as
# strong as a tap, so that the last link drives the leaf tree as fast (BUFx6f
# left 62 ps of clock slew at the first leaf buffers in r07). A first
# link adds up to 25 ps, and a later one at least 20 ps, although a first
# link may seem to add less because it unloads the root's driver.
# Each root is judged on 16 of its sinks, and grows at most four links a round.
set balance_cell        BUFx12f_ASAP7_75t_L
set balance_tolerance   10
set balance_first_link  25
set balance_link_floor  20
set balance_links       4
set balance_sample      16
set balance_rounds      6
set clock_gate_cell     ICGx3_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Routing and filler
# ------------------------------------------------------------------------------

# A cell whose pins keep a router marker after rerouting moves this far.
set eco_shift_sites 4

# Least setup and hold slack on the flow's final extraction, in ps
set correlation_margin 3.0

# Full adders get V1 keep-outs around their own cuts while routing runs.
set via_keepout_masters {FAx1_ASAP7_75t_*}
set via_keepout_margin  0.023

# Decap cells go in ahead of the smaller fillers, so that the gaps between
# cells carry supply decoupling wherever they are wide enough. Each flavor
# fills beside its own implant.
set filler_cells {}
foreach flavor {L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${size}_ASAP7_75t_$flavor
    }
}
