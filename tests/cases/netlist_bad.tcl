# ------------------------------------------------------------------------------
# netlist_bad.tcl   Netlist copy with one XOR turned into XNOR
# ------------------------------------------------------------------------------

# tclsh tests/cases/netlist_bad.tcl NETLIST.v COPY.v

lassign $argv source target

set channel [open $source r]
set text [read $channel]
close $channel

# First XOR2 of the netlist
if {![regexp -line -indices {^\s*XOR2x2_ASAP7_75t_(L|SL)\s+(\S+)} $text match flavor name]} {
    puts stderr "netlist_bad: no XOR2x2 cell in $source"
    exit 1
}
set instance [string range $text {*}$name]
set master   XNOR2x2_ASAP7_75t_[string range $text {*}$flavor]

set master_start [lindex $match 0]
while {[string is space [string index $text $master_start]]} {
    incr master_start
}
set text [string replace $text $master_start $master_start+2 XNOR]

set channel [open $target w]
puts -nonewline $channel $text
close $channel

puts "netlist_bad: $instance is now $master"
