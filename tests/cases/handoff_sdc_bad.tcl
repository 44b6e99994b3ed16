#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
# handoff_sdc_bad.tcl   Hand-off SDC copy without the main clock's latency
# ------------------------------------------------------------------------------
# Usage: tclsh tests/cases/handoff_sdc_bad.tcl SDC OUT

lassign $argv sdc_file out_file
if {$out_file eq ""} {
    puts stderr "usage: handoff_sdc_bad.tcl SDC OUT"
    exit 2
}
set channel [open $sdc_file]
set text [read $channel]
close $channel

# Both latencies of the port clock of clk move down by the early one, so the
# ports count from the clock edge while the spread stays as it was.
set pattern {set_clock_latency -source -(early|late) (\S+) \[get_clocks \{clk_ports\}\]}
set latency {}
foreach {line side value} [regexp -all -inline -line -- $pattern $text] {
    dict set latency $side $value
}
if {![dict exists $latency early] || ![dict exists $latency late]} {
    puts stderr "handoff_sdc_bad: $sdc_file has no early and late latency of clk_ports"
    exit 1
}
set shift [dict get $latency early]
foreach side {early late} {
    set old [format "set_clock_latency -source -%s %s \[get_clocks {clk_ports}\]" $side [dict get $latency $side]]
    set new [format "set_clock_latency -source -%s %.2f \[get_clocks {clk_ports}\]" $side [expr {[dict get $latency $side] - $shift}]]
    set text [string map [list $old $new] $text]
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
