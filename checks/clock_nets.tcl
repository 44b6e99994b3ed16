# ------------------------------------------------------------------------------
# clock_nets.tcl   Clock net layers and clock transitions
# ------------------------------------------------------------------------------

source checks/read_layout.tcl

set tree_layers      {M6 M7}
set access_reach     1.0
set clock_slew_limit 50.0
set listed_failures  20

set failures 0
set report_file $check_dir/clock_nets_${check_corner}_${check_mode}.txt
set report [open $report_file w]

proc fail {text} {
    global failures listed_failures report
    puts $report "FAIL: $text"
    if {[incr failures] <= $listed_failures} {
        puts "FAIL: $text"
    }
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

set clock_nets [sta::find_all_clk_nets]
if {[llength $clock_nets] == 0} {
    fail "no clock net in $check_mode mode"
}

# Every cell that drives a clock net is part of the tree. Any other load of a
# clock net is an end point.
set tree_cells {}
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set tree_cells [$iterm getInst] 1
        }
    }
}

proc pin_kind {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::tree_cells $inst]} {
        set cell [sta::db_to_sta_inst $inst]
        if {[get_property $cell is_clock_gate]} {
            set kind "clock gate"
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set kind "buffer"
        } else {
            set kind "other tree cell"
        }
        return [expr {[$iterm isOutputSignal] ? "$kind output" : "$kind input"}]
    }
    if {[[$inst getMaster] isBlock]} {
        return "macro clock pin"
    }
    if {[get_property [sta::db_to_sta_pin $iterm] is_clock]} {
        return "register clock pin"
    }
    return "data pin"
}

# ------------------------------------------------------------------------------
# Routed layers
# ------------------------------------------------------------------------------

# Access allowance: vias and wire off M6 and M7 pass where they lie wholly
# within 1 um of a pin of their own net, which covers the via stack down to
# a cell pin and a short jog beside it.
proc pin_reach {net} {
    set reach [expr {round($::access_reach * $::dbu)}]
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                                    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
            }
        }
    }
    return $boxes
}

proc within_reach {boxes shape} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
            return 1
        }
    }
    return 0
}

# Wire by layer, and what lies off M6 and M7 away from the pins
proc net_layers {net} {
    set lengths {}
    set away_layers {}
    set away_length 0.0
    set away_shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list $lengths $away_layers $away_length $away_shapes]
    }
    set boxes [pin_reach $net]
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            set length 0.0
        } else {
            set layers [list [[$shape getTechLayer] getName]]
            set length [expr {[$shapes isPatch] ? 0.0 : [$shape getLength] / double($::dbu)}]
            dict set lengths $layers [expr {[dict exists $lengths $layers] ? [dict get $lengths $layers] + $length : $length}]
        }
        set off {}
        foreach layer $layers {
            if {$layer ni $::tree_layers} {
                lappend off $layer
            }
        }
        if {[llength $off] && ![within_reach $boxes $shape]} {
            set away_layers [lsort -unique [concat $away_layers $off]]
            set away_length [expr {$away_length + $length}]
            lappend away_shapes [format "%s (%.3f %.3f) (%.3f %.3f)" [join $layers -] \
                                     [expr {[$shape xMin] / double($::dbu)}] [expr {[$shape yMin] / double($::dbu)}] \
                                     [expr {[$shape xMax] / double($::dbu)}] [expr {[$shape yMax] / double($::dbu)}]]
        }
    }
    list $lengths $away_layers $away_length $away_shapes
}

proc layer_text {lengths} {
    set text {}
    foreach layer [lsort -dictionary [dict keys $lengths]] {
        lappend text [format "%s %.1f" $layer [dict get $lengths $layer]]
    }
    join $text ", "
}

# Nets by class: above the leaf buffers (upper) or leaf
set class_nets    {upper 0 leaf 0}
set class_lengths {upper {} leaf {}}
set class_away    {upper 0 leaf 0}
set unrouted 0
set off_layer 0
puts $report "upper: above the leaf buffers, leaf: reaching a register or macro clock pin"
puts $report [format "%-6s %-60s %6s  %s" class net loads "wire by layer (um); off M6 and M7 away from the pins"]
foreach net $clock_nets {
    set loads 0
    set class upper
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        if {[pin_kind $iterm] in {"register clock pin" "macro clock pin"}} {
            set class leaf
        }
    }
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    lassign [net_layers $net] lengths away_layers away_length away_shapes
    dict incr class_nets $class

    set totals [dict get $class_lengths $class]
    dict for {layer length} $lengths {
        dict set totals $layer [expr {[dict exists $totals $layer] ? [dict get $totals $layer] + $length : $length}]
    }
    dict set class_lengths $class $totals

    set away_text ""
    if {[llength $away_layers]} {
        set away_text [format "; %s %.1f um away" [join $away_layers ","] $away_length]
        dict incr class_away $class
    }
    puts $report [format "%-6s %-60s %6d  %s%s" $class [$net getName] $loads [layer_text $lengths] $away_text]
    if {$class eq "upper"} {
        foreach away_shape $away_shapes {
            puts $report "       away: $away_shape"
        }
    }

    if {[dict size $lengths] == 0 && $terminals > 1} {
        incr unrouted
        fail "[$net getName] has no routed wire"
    } elseif {$class eq "upper" && [llength $away_layers]} {
        incr off_layer
        fail [format "%s is above the leaf buffers and has wire on %s away from its pins (%.1f um)" \
                  [$net getName] [join $away_layers ", "] $away_length]
    }
}

# ------------------------------------------------------------------------------
# Transitions
# ------------------------------------------------------------------------------

set kind_count {}
set kind_worst {}
set over {}
set untimed 0
foreach net $clock_nets {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [sta::db_to_sta_pin $iterm] [pin_kind $iterm]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [sta::get_port_pin [get_ports [$bterm getName]]] port]
    }
    foreach entry $pins {
        lassign $entry pin kind
        set slew [expr {[sta::Pin_slew $pin max] * 1.0e12}]
        set name [get_full_name $pin]
        if {$slew <= 0.0 && $kind ne "port"} {
            incr untimed
            puts $report "not timed: $name ($kind)"
            continue
        }
        dict incr kind_count $kind
        if {![dict exists $kind_worst $kind] || $slew > [lindex [dict get $kind_worst $kind] 0]} {
            dict set kind_worst $kind [list $slew $name]
        }
        if {$slew > $clock_slew_limit} {
            lappend over [list $slew $name $kind]
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "clock nets: %d above the leaf buffers, %d leaf" [dict get $class_nets upper] [dict get $class_nets leaf]]
puts [format "access allowance: vias and wire off %s within %.1f um of a pin of the net" [join $tree_layers " and "] $access_reach]
puts ""
puts [format "%-22s %6s %10s  %s" "Nets" count "away" "wire by layer (um)"]
foreach class {upper leaf} label {"above the leaf buffers" "leaf"} {
    puts [format "%-22s %6d %10d  %s" $label [dict get $class_nets $class] [dict get $class_away $class] \
              [layer_text [dict get $class_lengths $class]]]
}
puts ""
puts [format "%-22s %6s %10s  %s" "Pins" count "worst (ps)" "at"]
foreach kind {port "buffer input" "buffer output" "clock gate input" "clock gate output" \
              "other tree cell input" "other tree cell output" "register clock pin" "macro clock pin" "data pin"} {
    if {![dict exists $kind_count $kind]} continue
    lassign [dict get $kind_worst $kind] slew name
    puts [format "%-22s %6d %10.1f  %s" $kind [dict get $kind_count $kind] $slew $name]
}
puts ""

foreach entry [lsort -real -decreasing -index 0 $over] {
    lassign $entry slew name kind
    fail [format "%s (%s) at %.1f ps, over the %.0f ps clock limit" $name $kind $slew $clock_slew_limit]
}
if {$untimed} {
    fail "$untimed pins of clock nets have no clock transition in $check_mode mode"
}
close $report
puts "clock_nets: net and pin lists in $report_file"

if {$failures > $listed_failures} {
    puts "FAIL: ... [expr {$failures - $listed_failures}] more"
}
if {$unrouted} {
    puts "clock_nets: $unrouted clock nets are not routed"
}
if {$off_layer} {
    puts "clock_nets: $off_layer nets above the leaf buffers have wire off [join $tree_layers { and }] away from their pins"
}
if {[llength $over]} {
    puts [format "clock_nets: %d clock pins over the %.0f ps clock limit" [llength $over] $clock_slew_limit]
}
if {$untimed} {
    puts "clock_nets: $untimed pins of clock nets are not timed"
}
if {$failures} {
    puts "clock_nets: $failures failures ($check_corner, $check_mode)"
    exit 1
}
puts "clock_nets: pass ($check_corner, $check_mode)"
exit 0
