# ------------------------------------------------------------------------------
# scan_trace.tcl   Clock and synchronizer tracing of scan flops
# ------------------------------------------------------------------------------

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst $iterm] }
    }
    return {}
}

proc is_repeater {master_name} {
    regexp {^(BUF|INV|HB|CKINV)} $master_name
}

# Port that clocks a flop, through clock gates and buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} { return $driver }
        if {$kind ne "inst"} { return "" }
        set gate [$driver getInst]
        set master_name [[$gate getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[is_repeater $master_name]} {
            set net [[$gate findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A synchronizer's first stage takes its data straight from an input port or
# from a flop of the other clock, through repeaters at most.
proc is_first_stage {inst domain_of} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} { return 1 }
        if {$kind ne "inst"} { return 0 }
        set source [$driver getInst]
        set master_name [[$source getMaster] getName]
        if {[string match SDF* $master_name]} {
            set name [$source getName]
            return [expr {[dict exists $domain_of $name] && [dict get $domain_of $name] ne [dict get $domain_of [$inst getName]]}]
        }
        if {![is_repeater $master_name]} { return 0 }
        set net [[$source findITerm A] getNet]
    }
    return 0
}
