# ------------------------------------------------------------------------------
# synth.tcl   gatesyn script for the tge level
# ------------------------------------------------------------------------------
# Settings come from the environment that the Makefile exports.

set top       $::env(DESIGN_TOP)
set netlist   $::env(SYNTH_NETLIST)

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells first, since the first file sets the time unit (ps).
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Every register of the RTL stays, so that the sign-off RTL comparison can
# pair them by name.
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

read_sdc -read_dir /opt/signoff -read_dir [pwd]/build/constraints $::env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT)

write_netlist -flat $netlist

report_cell_usage
report_design_area
report_wns
report_tns
