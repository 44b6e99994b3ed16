# ------------------------------------------------------------------------------
# check_floorplan.tcl   Placed design against floorplan and scan targets
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/scan_trace.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
# An ECO layout keeps its start's placement and has only a final DEF.
set def_file $build_dir/placed.def
if {[info exists ::env(FLOORPLAN_DEF)]} {
    set def_file $::env(FLOORPLAN_DEF)
}
if {![file exists $def_file]} {
    puts "FAIL: no placed design at $def_file"
    exit 1
}
read_def $def_file

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# A case under tests/cases may damage the design before the checks.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}
proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {[$die dx] / double([$die dy])}]
if {abs($aspect - $die_aspect) > 0.01} {
    fail [format "die aspect %.4f, target %.2f" $aspect $die_aspect]
}

set cell_area  0.0
set macro_area 0.0
set halo_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set halo_area  [expr {$halo_area + ([um [$master getWidth]] + 2 * $macro_halo) * ([um [$master getHeight]] + 2 * $macro_halo)}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set with_halos  [expr {($cell_area + $halo_area) / ($core_width * $core_height)}]
puts [format "utilization: %.1f%% (cells and macros), %.1f%% with halos, starting target %.0f%%" \
          [expr {100 * $utilization}] [expr {100 * $with_halos}] [expr {100 * $core_utilization}]]
if {$core_utilization != 0.62} {
    fail "flow settings start at $core_utilization utilization, not 0.62"
}
if {$with_halos > $core_utilization + 0.10} {
    fail [format "placed utilization with halos %.1f%% is over the start by more than 10 points" [expr {100 * $with_halos}]]
}

# ------------------------------------------------------------------------------
# Macros: place, orientation, grid and halo
# ------------------------------------------------------------------------------

set band_height [expr {$core_height / $band_count}]
set grid [$db getTech]
set manufacturing_grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set halo_boxes {}
set banks   0
set windows 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set y_center [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
        fail "$name is off the manufacturing grid"
    }
    if {[$master getName] eq $bank_master} {
        incr banks
        if {![regexp $buffer_pattern $name -> buffer] || ![regexp $lane_pattern $name -> lane]} { fail "$name: no buffer and lane"; continue }
        set want [expr {$buffer == 0 ? "MY" : "R0"}]
        if {$orient ne $want} { fail "$name is $orient, its pins must face the channel ($want)" }
        if {$buffer == 0 && abs($x0 - $core_x0) > 0.001} { fail "$name is not flush with the west core edge" }
        if {int(($y_center - $core_y0) / $band_height) != $lane} { fail "$name lies outside band $lane" }
    } elseif {[$master getName] eq $window_master} {
        incr windows
        if {![regexp $lane_pattern $name -> lane]} { fail "$name: no lane"; continue }
        if {$orient ne "MY"} { fail "$name is $orient, its pins must face east (MY)" }
        if {int(($y_center - $core_y0) / $band_height) != $lane} { fail "$name lies outside band $lane" }
    } else {
        fail "unexpected macro $name ([$master getName])"
    }
    set halo [expr {int($macro_halo * $dbu) - 1}]
    lappend halo_boxes [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                   [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
if {$banks != 2 * $band_count || $windows != $band_count} {
    fail "found $banks banks and $windows window memories"
}

# Keep-outs: no standard cell inside a halo
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach halo $halo_boxes {
        lassign $halo name x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            if {[incr intruders] <= 5} { fail "[$inst getName] lies in the halo of $name" }
        }
    }
}
if {$intruders > 5} { fail "$intruders cells in macro halos" }

# ------------------------------------------------------------------------------
# Pins by edge
# ------------------------------------------------------------------------------

proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

set band_1_top    0
set band_2_bottom [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master || ![regexp $lane_pattern [$inst getName] -> lane]} continue
    set box [$inst getBBox]
    if {$lane == 1 && [$box yMax] > $band_1_top}    { set band_1_top [$box yMax] }
    if {$lane == 2 && [$box yMin] < $band_2_bottom} { set band_2_bottom [$box yMin] }
}

# Edge of every port, as the interface tables give them
set pin_edges {
    west  {in_valid in_start in_tag* in_data* in_grant}
    east  {out_valid out_start out_tag* out_data*}
    north {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
    south {clk rst_n test_mode scan_en scan_in* scan_out*}
}
proc table_edge {name} {
    foreach {edge patterns} $::pin_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $edge }
        }
    }
    return ""
}

# Places along the edges, from the flow's pin spans
set die_x1      [um [$die xMax]]
set east_center [expr {$core_y0 + $core_height / 2}]
set north_west  [expr {$die_x1 - $core_margin - $register_span}]
set north_east  [expr {$die_x1 - $core_margin}]
set south_west  [expr {$die_x1 / 2 - $test_span / 2}]
set south_east  [expr {$die_x1 / 2 + $test_span / 2}]

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} continue
    if {[llength [$bterm getBPins]] == 0} { fail "$name has no pin"; continue }
    set edge [pin_edge $bterm]
    set want [table_edge $name]
    if {$want eq ""} { fail "$name is in no edge of the pin table"; continue }
    if {$edge ne $want} { fail "$name is on the $edge edge, not $want"; continue }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$want eq "west" && ([$box yMin] < $band_1_top || [$box yMax] > $band_2_bottom)} {
        fail "$name is not between the banks of bands 1 and 2"
    }
    if {$want eq "east" && abs($y - $east_center) > $stream_span / 2} {
        fail [format "%s is %.1f um from the mid-height of the east edge" $name [expr {$y - $east_center}]]
    }
    if {$want eq "north" && ($x < $north_west || $x > $north_east)} {
        fail [format "%s at x %.1f um is outside the east end of the north edge" $name $x]
    }
    if {$want eq "south" && ($x < $south_west || $x > $south_east)} {
        fail [format "%s at x %.1f um is not beside the clock pin" $name $x]
    }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getRoutingLevel]
            if {$layer > 7} { fail "$name has a pin on [[$pin_box getTechLayer] getName]" }
        }
    }
}
set clock_box [[lindex [[$block findBTerm $main_clock_port] getBPins] 0] getBBox]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
if {$clock_offset > 0.05 * [um [$die dx]]} {
    fail [format "%s is %.1f um from the south edge's center" $main_clock_port $clock_offset]
}

# Stream pin order against the order that the floorplan wrote and hands over
proc pin_y {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

set order_file $build_dir/pin_order.txt
if {![file exists $order_file]} {
    fail "no pin order at $order_file"
} else {
    set written {west {} east {}}
    set channel [open $order_file]
    gets $channel
    while {[gets $channel line] >= 0} {
        if {[llength $line] < 2} continue
        lassign $line edge name
        dict lappend written $edge $name
    }
    close $channel
    foreach edge {west east} {
        set placed {}
        foreach bterm [$block getBTerms] {
            if {[llength [$bterm getBPins]] && [pin_edge $bterm] eq $edge} {
                lappend placed [list [pin_y $bterm] [$bterm getName]]
            }
        }
        set placed [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
        set order  [dict get $written $edge]
        if {$placed eq $order} {
            puts "pin order: [llength $order] $edge pins as in $order_file"
            continue
        }
        for {set index 0} {$index < max([llength $placed], [llength $order])} {incr index} {
            if {[lindex $placed $index] ne [lindex $order $index]} break
        }
        fail [format "%s pin order differs from %s at position %d (layout %s, file %s)" $edge $order_file \
                  [expr {$index + 1}] [lindex $placed $index] [lindex $order $index]]
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set domain_of {}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict set domain_of [$inst getName] [clock_port $inst]
    incr scan_flops
}

# Port buffers and repair buffers may stand between links of a chain, so each
# link is followed through repeaters.
proc chain_loads {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[is_repeater $master_name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    list $flops $ports
}

set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { fail "chain $chain has no scan ports"; continue }
    set want_clock [expr {$chain < $scan_main_chains ? $main_clock_port : $register_clock_port}]
    set net    [$scan_in getNet]
    set length 0
    set last   ""
    set broken 0
    while {1} {
        if {$net eq "NULL"} { fail "chain $chain ends unconnected after $length flops"; set broken 1; break }
        lassign [chain_loads $net] next ports
        set at_end [expr {"scan_out\[$chain\]" in $ports}]
        if {$at_end && [llength $next] == 0} break
        if {[llength $next] != 1 || $at_end} {
            fail "chain $chain breaks after $length flops at net [$net getName] ([llength $next] scan inputs)"
            set broken 1
            break
        }
        set last [lindex $next 0]
        set clock [dict get $domain_of [$last getName]]
        if {$clock ne $want_clock} {
            fail "chain $chain holds [$last getName] on $clock, not $want_clock"
        }
        incr length
        if {$length > $scan_flops} { fail "chain $chain loops"; set broken 1; break }
        set net [[$last findITerm QN] getNet]
    }
    if {$broken} continue
    if {$last ne "" && [is_first_stage $last $domain_of]} {
        fail "chain $chain ends on a synchronizer's first stage, [$last getName]"
    }
    puts [format "chain %2d: %5d flops on %s" $chain $length $want_clock]
    incr chained $length
}
if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are on chains"
}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} { fail "[$inst getName] is not a scan flop ($master_name)" }
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

if {![regexp {^M(\d+)-M(\d+)$} $signal_layers -> low high] || $high > 7} {
    fail "flow signal layers $signal_layers reach above M7"
}
if {[lsort $power_layers] ne {M8 M9}} {
    fail "flow power layers are $power_layers, not M8 and M9"
}
# Via stacks leave pads no longer than a strap is wide on the layers between.
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer  [[$wire getTechLayer] getName]
            set length [um [expr {max([$wire getDX], [$wire getDY])}]]
            if {$layer ni {M1 M2 M8 M9} && $length > $strap_width + 0.5} {
                fail "[$net getName] has a wire on $layer"
                break
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
exit 0
