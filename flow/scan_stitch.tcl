# ------------------------------------------------------------------------------
# scan_stitch.tcl   Scan chains by location after global placement
# ------------------------------------------------------------------------------

# Each chain runs north along the west half of its slice and back south along
# the east half, so both ends lie near the scan pins. Chains 0 to the last main
# chain share the main clock's flops in slices from west to east, and the last
# chain takes the register clock's flops, so no chain mixes clocks.

source flow/scan_trace.tcl

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

# North along the west half, south along the east half
proc loop_order {insts} {
    set points {}
    foreach inst $insts {
        lassign [location $inst] x y
        lappend points [list $inst $x $y]
    }
    set points [lsort -real -index 1 $points]
    set half   [expr {[llength $points] / 2}]
    set west   [lsort -real -increasing -index 2 [lrange $points 0 [expr {$half - 1}]]]
    set east   [lsort -real -decreasing -index 2 [lrange $points $half end]]
    lmap point [concat $west $east] { lindex $point 0 }
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

set domain_of {}
set main_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port $inst]
    dict set domain_of [$inst getName] $port
    switch -- $port \
        $main_clock_port     { lappend main_flops $inst } \
        $register_clock_port { lappend register_flops $inst } \
        default              { error "scan_stitch: [$inst getName] has no clock from a port ($port)" }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set points {}
foreach inst $main_flops {
    lappend points [list $inst [lindex [location $inst] 0]]
}
set points [lsort -real -index 1 $points]
set count  [llength $points]
set chains {}
for {set chain 0} {$chain < $scan_main_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_main_chains}]
    set last  [expr {($chain + 1) * $count / $scan_main_chains - 1}]
    lappend chains [loop_order [lmap point [lrange $points $first $last] { lindex $point 0 }]]
}
lappend chains [loop_order $register_flops]

# A chain may not end on a synchronizer's first stage: such a flop moves
# ahead of the last ordinary flop of its chain.
set ordered {}
foreach flops $chains {
    set tail {}
    while {[llength $flops] && [is_first_stage [lindex $flops end] $domain_of]} {
        lappend tail [lindex $flops end]
        set flops [lrange $flops 0 end-1]
    }
    if {![llength $flops]} { error "scan_stitch: a chain holds only synchronizer first stages" }
    lappend ordered [concat [lrange $flops 0 end-1] $tail [lindex $flops end]]
}

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

set chain 0
foreach flops $ordered {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan_stitch: no scan ports for chain $chain" }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The scan output leaves its tie cell for the chain's last flop.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads == 0} {
            foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old_net
        }
    }
    $scan_out connect $previous

    puts [format "scan_stitch: chain %2d  %5d flops  clock %s" $chain [llength $flops] [dict get $domain_of [[lindex $flops 0] getName]]]
    incr chain
}
