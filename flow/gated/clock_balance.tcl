# ------------------------------------------------------------------------------
# clock_balance.tcl   Delay chains on early leaf trees, gated registers in
# ------------------------------------------------------------------------------

# Latest arrival of the clock's rising edge at a pin, slow corner
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    return ""
}

# Register and macro clock pins under a leaf root, through buffers and
# inferred gates.
proc leaf_sinks {net} {
    set sinks {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[inferred_gate $inst]} {
                    lappend next [[$inst findITerm GCLK] getNet]
                } elseif {![string match ICG* $master]} {
                    lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set front $next
    }
    return $sinks
}

# Latest sink arrival under each root, from an even sample of its sinks
proc root_latency {net} {
    set sinks [leaf_sinks $net]
    set step  [expr {max(1, [llength $sinks] / $::balance_sample)}]
    set worst ""
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
        set late [late_arrival [get_pins [lindex $sinks $index]]]
        if {$late ne "" && ($worst eq "" || $late > $worst)} { set worst $late }
    }
    return $worst
}

set balance_roots {}
foreach net $leaf_nets {
    if {[$net getName] eq [[[$block findBTerm $register_clock_port] getNet] getName]} continue
    lappend balance_roots $net
    dict set handle $net $net
}

proc net_driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "clock_balance: [$net getName] has no driver"
}

# One delay buffer behind a root. A tap's unit gate copies keep their place
# ahead of the chain, so the first link takes only the tap's other loads,
# inferred gates among them.
proc delay_link {root} {
    global block handle balance_cell
    set net [dict get $handle $root]
    lassign [pin_point [net_driver_pin $net]] x y
    set loads {}
    set gates 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[unit_gate [$iterm getInst]]} {
            incr gates
        } else {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$gates} {
        set buffer [insert_buffer -load_pins [get_pins $loads] -buffer_cell $balance_cell \
                        -location [list $x $y] -buffer_name clock_delay -net_name clock_delay]
        set inst [$block findInst [get_full_name $buffer]]
        dict set handle $root [[$inst findITerm Y] getNet]
    } else {
        insert_buffer -net [$net getName] -buffer_cell $balance_cell \
            -location [list $x $y] -buffer_name clock_delay -net_name clock_delay
    }
}

# The target is the latest root, which gets no link. A root whose deficit
# exceeds what a first link may add gets one, and then as many as its
# remaining deficit holds of the delay that its own last links added, so that
# no root overshoots the target.
set delay_cells 0
set added   {}
set before  {}
set target  ""
for {set round 0} {$round < $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set latency {}
    foreach root $balance_roots {
        set late [root_latency [dict get $handle $root]]
        if {$late ne ""} { dict set latency $root $late }
    }
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[dict values $latency]]
    }
    set low [tcl::mathfunc::min {*}[dict values $latency]]

    set early 0
    set links_this_round {}
    dict for {root late} $latency {
        set deficit [expr {$target - $late}]
        if {$deficit <= $balance_tolerance} continue
        if {[dict exists $added $root]} {
            set gain  [expr {max($balance_link_floor, ($late - [dict get $before $root]) / [dict get $added $root])}]
            set chain [expr {min($balance_links, int($deficit / $gain))}]
        } elseif {$deficit > $balance_first_link} {
            set chain 1
        } else {
            set chain 0
        }
        if {$chain < 1} continue
        puts [format "clock_balance: %-28s %6.1f ps, deficit %6.1f ps, %d links" [$root getName] $late $deficit $chain]
        incr early
        for {set link 0} {$link < $chain} {incr link} {
            delay_link $root
            incr delay_cells
        }
        dict set links_this_round $root $chain
    }
    set added  $links_this_round
    set before $latency
    puts [format "clock_balance: round %d, leaf latest %.1f to %.1f ps against %.1f ps, %d roots extended" \
              $round $low [tcl::mathfunc::max {*}[dict values $latency]] $target $early]
    if {$early == 0} break
    detailed_placement
}
puts "clock_balance: $delay_cells delay buffers"
