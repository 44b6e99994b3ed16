# ------------------------------------------------------------------------------
# gate_sizes.tcl   Inferred gates beside their registers, sized for them
# ------------------------------------------------------------------------------

proc gate_registers {gate} {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    return $loads
}

set inferred_gates {}
foreach inst [$block getInsts] {
    if {[inferred_gate $inst]} { lappend inferred_gates $inst }
}

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

# Placement leaves an inferred gate between its enable logic and its
# registers. Each gate moves to its registers' centroid, so that it drives
# them over the shortest wires.
foreach gate $inferred_gates {
    set sum_x 0.0
    set sum_y 0.0
    set registers [gate_registers $gate]
    foreach iterm $registers {
        lassign [pin_point $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $registers]
    $gate setLocation [expr {round($sum_x / $count * $units)}] [expr {round($sum_y / $count * $units)}]
}
detailed_placement

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

# The clock is still ideal here, so each gate sees a sharp edge at its clock
# pin and takes the smallest size whose transition at its registers meets
# the tree's aim. The tree builder then balances with the final sizes.
estimate_parasitics -placement
set sizes {}
set over_aim {}
foreach gate $inferred_gates {
    foreach size $inferred_gate_cells {
        if {[[$gate getMaster] getName] ne $size} {
            $gate swapMaster [$db findMaster $size]
        }
        set worst 0.0
        foreach iterm [gate_registers $gate] {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $clock_slew_aim} break
    }
    dict incr sizes $size
    if {$worst > $clock_slew_aim} { lappend over_aim [format "%s %.1f ps" [$gate getName] $worst] }
}
detailed_placement
puts "gate_sizes: [llength $inferred_gates] inferred gates at their registers, [join [lmap {size count} $sizes {string cat "$count $size"}] {, }]"
puts "gate_sizes: [llength $over_aim] gates over the $clock_slew_aim ps aim: [lrange $over_aim 0 9]"
