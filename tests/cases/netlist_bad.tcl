# ------------------------------------------------------------------------------
# netlist_bad.tcl   Netlist copy with one output bit inverted
# ------------------------------------------------------------------------------

# tclsh tests/cases/netlist_bad.tcl NETLIST.v COPY.v PORT

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh tests/cases/netlist_bad.tcl NETLIST.v COPY.v PORT"
    exit 1
}
lassign $argv source target port

set channel [open $source r]
set text [read $channel]
close $channel

proc fail {message} {
    puts stderr "netlist_bad: $message"
    exit 1
}

# Instance that drives a net from an output pin, as a dict of its master,
# name, pins and start in the text, or an empty dict for an undriven net
proc driver {net} {
    global text
    regsub -all {[][\\.*+?^$(){}|]} $net {\\&} quoted
    set matches [regexp -all -indices -inline "\\.(Y|Q|QN|CON|SN|GCLK)\\(\\s*$quoted\\s*\\)" $text]
    if {[llength $matches] == 0} {
        return {}
    }
    if {[llength $matches] > 2} {
        fail "net $net has more than one driver"
    }
    set at    [lindex $matches 0 0]
    set start [expr {[string last ";" $text $at] + 1}]
    set stop  [string first ";" $text $at]
    set statement [string range $text $start $stop]
    if {![regexp {^\s*(\S+)\s+(\\\S+|\S+)\s*\(} $statement head master name]} {
        fail "no instance around the driver of $net"
    }
    set pins [dict create]
    foreach {all pin connection} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $statement] {
        dict set pins $pin $connection
    }
    regexp -start $start -indices {\S+} $text master_range
    return [dict create master $master name $name pins $pins at [lindex $master_range 0]]
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB|INV)[^_]*_} $master]
}

# ------------------------------------------------------------------------------
# Fault site
# ------------------------------------------------------------------------------

# The fault inverts the port's own driver, and the port must rest on one
# register, through buffers and inverters alone, that a clock input reaches
# without a clock gate. The proof then pairs every point of the cone and
# decides the difference, where a point behind a gate that the clock tree
# copied ends without an answer.
set site [driver $port]
if {$site eq {}} {
    fail "$source has no driver of $port"
}
if {![is_buffer [dict get $site master]]} {
    fail "$port is driven by [dict get $site master] [dict get $site name], not by a buffer or an inverter"
}

set net [dict get $site pins A]
while 1 {
    set cell [driver $net]
    if {$cell eq {}} {
        fail "$port rests on the undriven net $net, not on a register"
    }
    set master [dict get $cell master]
    if {[dict exists $cell pins GCLK]} {
        fail "$port rests on the clock gate [dict get $cell name]"
    } elseif {[dict exists $cell pins CLK]} {
        break
    } elseif {[is_buffer $master]} {
        set net [dict get $cell pins A]
    } else {
        fail "$port rests on $master [dict get $cell name], not on one register"
    }
}
set register [dict get $cell name]

set clock [dict get $cell pins CLK]
while 1 {
    set cell [driver $clock]
    if {$cell eq {}} {
        break
    }
    if {![is_buffer [dict get $cell master]]} {
        fail "the clock of $register passes through [dict get $cell master] [dict get $cell name]"
    }
    set clock [dict get $cell pins A]
}
if {![regexp "(input|inout)\[^;\]*\[\\s,\]$clock\\s*;" $text]} {
    fail "the clock of $register starts at $clock, which is no input"
}

# ------------------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------------------

set master [dict get $site master]
if {![regexp {_ASAP7_75t_([A-Z]+)$} $master all flavor]} {
    fail "$master is no ASAP7 cell"
}
if {[string match INV* $master]} {
    set faulty BUFx2_ASAP7_75t_$flavor
} else {
    set faulty INVx2_ASAP7_75t_$flavor
}
set at [dict get $site at]
set text [string replace $text $at [expr {$at + [string length $master] - 1}] $faulty]

set channel [open $target w]
puts -nonewline $channel $text
close $channel

puts "netlist_bad: $master [dict get $site name] driving $port is now $faulty\
 (register $register, clock $clock)"
