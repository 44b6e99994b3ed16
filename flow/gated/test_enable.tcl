# ------------------------------------------------------------------------------
# test_enable.tcl   Inferred clock gates opened by scan_en
# ------------------------------------------------------------------------------

# Synthesis ties the test enable of its gates low. In shift every register
# must see the clock, so each inferred gate takes scan_en. The unit gates
# (tge_clock_gate, named u_gate*.u_cell) keep test_mode.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

set opened 0
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match *u_gate*.u_cell [$inst getName]]} continue
    set test_pin [$inst findITerm SE]
    set tie_net [$test_pin getNet]
    if {$tie_net eq $scan_enable_net} continue
    if {$tie_net ne "NULL"} {
        dict set tie_nets [$tie_net getName] $tie_net
        $test_pin disconnect
    }
    $test_pin connect $scan_enable_net
    incr opened
}

# A tie cell that held only gate test enables drives nothing now.
set ties_removed 0
dict for {name net} $tie_nets {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        if {$driver ne ""} {
            odb::dbInst_destroy $driver
            incr ties_removed
        }
        odb::dbNet_destroy $net
    }
}
puts "test_enable: $opened inferred gates on $scan_enable_port, $ties_removed tie cells removed"
