# ------------------------------------------------------------------------------
# clock_latency.tcl   Insertion delay and skew of each clock
# ------------------------------------------------------------------------------

source checks/read_layout.tcl

set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

# ------------------------------------------------------------------------------
# End points
# ------------------------------------------------------------------------------

# A rising clock edge arrives as a rise at every clock pin only while the
# tree holds no inverter.
set inverters {}
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [get_property [sta::db_to_sta_inst [$iterm getInst]] is_inverter]} {
            lappend inverters [[$iterm getInst] getName]
        }
    }
}

# Clock pins of registers and macros. Clock gates are part of the tree.
set latencies {}
set unclocked {}
foreach pin [get_pins -hierarchical * -filter "is_clock"] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_clock_gate]} continue
    set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "macros" : "registers"}]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set latency [expr {[sta::Pin_arrival $pin rise max] * 1.0e12}]
    foreach clock $clocks {
        dict lappend latencies [get_property $clock name] [list $latency [get_full_name $pin] $kind]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "latency: late arrival of the rising edge at each clock pin, skew as max less min"
puts ""
puts [format "%-8s %-10s %6s %9s %9s %9s %9s" Clock Pins count "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
set extremes {}
set skews    {}
foreach clock [lsort [dict keys $latencies]] {
    set entries [dict get $latencies $clock]
    foreach kind {registers macros all} {
        set values {}
        foreach entry $entries {
            if {$kind eq "all" || [lindex $entry 2] eq $kind} {
                lappend values $entry
            }
        }
        if {[llength $values] == 0} continue
        set sorted [lsort -real -index 0 $values]
        set sum 0.0
        foreach entry $values {
            set sum [expr {$sum + [lindex $entry 0]}]
        }
        set low  [lindex $sorted 0]
        set high [lindex $sorted end]
        puts [format "%-8s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $values] \
                  [lindex $low 0] [expr {$sum / [llength $values]}] [lindex $high 0] \
                  [expr {[lindex $high 0] - [lindex $low 0]}]]
        if {$kind eq "all"} {
            dict set skews $clock [expr {[lindex $high 0] - [lindex $low 0]}]
            lappend extremes [format "%-8s earliest %-60s %7.1f ps" $clock [lindex $low 1] [lindex $low 0]]
            lappend extremes [format "%-8s latest   %-60s %7.1f ps" $clock [lindex $high 1] [lindex $high 0]]
        }
    }
}
puts ""
puts [join $extremes "\n"]
puts ""

# Skew over the register and macro clock pins of each clock
set skew_limit 50.0
dict for {clock skew} $skews {
    if {$skew > $skew_limit} {
        fail [format "clock %s has %.1f ps of skew, over the %.0f ps limit" $clock $skew $skew_limit]
    }
}

foreach clock [all_clocks] {
    if {![dict exists $latencies [get_property $clock name]]} {
        fail "clock [get_property $clock name] reaches no register or macro clock pin"
    }
}
if {[llength $inverters]} {
    fail "the tree holds [llength $inverters] inverters ([lindex $inverters 0] first), so rise arrivals miss the clock edge"
}
if {[llength $unclocked]} {
    foreach name [lrange $unclocked 0 9] {
        fail "$name gets no clock"
    }
    puts "clock_latency: [llength $unclocked] clock pins get no clock"
}
if {$failures} {
    puts "clock_latency: $failures failures"
    exit 1
}
puts "clock_latency: pass"
exit 0
