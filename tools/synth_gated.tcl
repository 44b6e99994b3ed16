# ------------------------------------------------------------------------------
# synth_gated.tcl   gatesyn script of the release 2.0 line: clock gates inferred
# ------------------------------------------------------------------------------
# The script of the released lines (tools/synth.tcl) with inferred clock
# gates. Settings come from the environment that the Makefile exports, and
# SYNTH_STAGES names the folder of the stages and hints for the equivalence
# proof. SYNTH_GATE_EXCEPT names a file of register patterns that get no
# gate, one a line, # beginning a comment.

set top       $::env(DESIGN_TOP)
set netlist   $::env(SYNTH_NETLIST)
set stages    $::env(SYNTH_STAGES)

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

# ------------------------------------------------------------------------------
# Clock gates (specification, section 16)
# ------------------------------------------------------------------------------

# Groups of at least SYNTH_GATE_MIN_BITS registers that share an enable get
# one gate of SYNTH_GATE_CELL for at most SYNTH_GATE_MAX_BITS of them, so
# that each gate drives its registers without a tree behind it.
set except {}
set channel [open $::env(SYNTH_GATE_EXCEPT) r]
foreach line [split [read $channel] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne {}} {
        lappend except $line
    }
}
close $channel
puts "synth_gated: [llength $except] register patterns get no gate"

set_clock_gating -cells $::env(SYNTH_GATE_CELL) \
    -min_bits $::env(SYNTH_GATE_MIN_BITS) -max_bits $::env(SYNTH_GATE_MAX_BITS) \
    -except $except

read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

read_sdc -read_dir /opt/signoff -read_dir [pwd]/build/constraints $::env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

file delete -force $stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $stages
write_hints $stages

write_netlist -flat $netlist

report_cell_usage
report_design_area
report_wns
report_tns
