# ------------------------------------------------------------------------------
# clock_tree.tcl   Release 2.0 tree: trunk, unit gates, inferred gates
# ------------------------------------------------------------------------------

set stage_database $::env(BUILD_DIR)/placed.odb
set stage_corners  {slow fast}
source flow/read_design.tcl
source flow/gated/settings.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

set core     [$block getCoreArea]
set core_x0  [expr {[$core xMin] / double($units)}]
set core_y0  [expr {[$core yMin] / double($units)}]
set core_w   [expr {[$core dx] / double($units)}]
set core_h   [expr {[$core dy] / double($units)}]

# ------------------------------------------------------------------------------
# Free places beside the macros
# ------------------------------------------------------------------------------

set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list \
        [expr {[$box xMin] / double($units) - $macro_halo}] [expr {[$box yMin] / double($units) - $macro_halo}] \
        [expr {[$box xMax] / double($units) + $macro_halo}] [expr {[$box yMax] / double($units) + $macro_halo}]]
}

proc inside_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
    }
    return ""
}

# A column of the tree that crosses a macro at any of its points moves
# sideways to the nearest free x, so that its M7 runs stay straight. No column
# stands in the macro field, whose short rows are fed by one strap of each
# net and can't carry a tap's current.
set macro_field_east 0.0
foreach box $macro_boxes {
    set macro_field_east [expr {max($macro_field_east, [lindex $box 2])}]
}

# A tap column stands midway between the two M9 straps of a pair, so that the
# tap, its gate copies and their loads draw their current at the via stacks
# and not along the rails. The pair centers come from the grid's straps.
set pair_centers {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            if {[$wire getDY] < [$wire getDX]} continue
            dict lappend strap_xs $net_name [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $units}]
        }
    }
}
foreach power_x [lsort -real -unique [dict get $strap_xs VDD]] {
    foreach ground_x [dict get $strap_xs VSS] {
        if {abs($ground_x - $power_x) < $strap_width + $strap_spacing + 0.01} {
            lappend pair_centers [expr {($power_x + $ground_x) / 2.0}]
        }
    }
}
set pair_centers [lsort -real -unique $pair_centers]

proc column_clear {x ys} {
    if {$x < $::macro_field_east} { return 0 }
    foreach y $ys {
        if {[inside_macro $x $y] ne ""} { return 0 }
    }
    return 1
}

proc pair_column {x ys} {
    set best ""
    foreach center $::pair_centers {
        if {![column_clear $center $ys]} continue
        if {$best eq "" || abs($center - $x) < abs($best - $x)} { set best $center }
    }
    if {$best eq ""} { error "clock_tree: no strap pair clear of macros near x $x" }
    return $best
}

proc free_column {x ys} {
    for {set step 0} {$step < 800} {incr step} {
        foreach candidate [list [expr {$x - 0.5 * $step}] [expr {$x + 0.5 * $step}]] {
            if {$candidate < $::macro_field_east} continue
            set clear 1
            foreach y $ys {
                if {[inside_macro $candidate $y] ne ""} { set clear 0; break }
            }
            if {$clear} { return $candidate }
        }
    }
    error "clock_tree: no free column near x $x"
}

# ------------------------------------------------------------------------------
# H-tree points
# ------------------------------------------------------------------------------

set tap_ys {}
foreach j {1 3 5 7} {
    lappend tap_ys [expr {$core_y0 + $j * $core_h / 8.0}]
}
set boundary_ys [list [expr {$core_y0 + $core_h / 4.0}] [expr {$core_y0 + 3.0 * $core_h / 4.0}]]
set center_y    [expr {$core_y0 + $core_h / 2.0}]

set tap_xs {}
foreach i {1 3 5 7} {
    lappend tap_xs [pair_column [expr {$core_x0 + $i * $core_w / 8.0}] [concat $tap_ys $boundary_ys]]
}
set branch_xs {}
foreach i {1 3} {
    lappend branch_xs [free_column [expr {$core_x0 + $i * $core_w / 4.0}] [concat $boundary_ys $center_y]]
}

set clock_pin [$block findBTerm $main_clock_port]
set pin_box   [$clock_pin getBBox]
set root_x    [expr {[$pin_box xCenter] / double($units)}]
set root_y    [expr {$core_y0 + 1.0}]
set center_x  [free_column [expr {$core_x0 + $core_w / 2.0}] [list $center_y]]

# ------------------------------------------------------------------------------
# Trunk buffers
# ------------------------------------------------------------------------------

set trunk_master [$db findMaster $clock_trunk_cell]
set root_master  [$db findMaster $clock_root_cell]
set trunk_cells  {}
set trunk_nets   {}

proc trunk_buffer {name master x y input_net} {
    global block units trunk_cells trunk_nets
    set inst [odb::dbInst_create $block $master $name]
    set site_x [expr {round($x / $::site_width) * $::site_width}]
    set row_y  [expr {round(($y - $::core_y0) / $::row_height) * $::row_height + $::core_y0}]
    $inst setLocation [expr {round($site_x * $units)}] [expr {round($row_y * $units)}]
    $inst setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block "${name}_out"]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    lappend trunk_cells $inst
    lappend trunk_nets  $output_net
    return $output_net
}

set clock_net [$clock_pin getNet]
set old_sinks [$clock_net getITerms]

set root_net   [trunk_buffer clock_root   $root_master  $root_x   $root_y   $clock_net]
set center_net [trunk_buffer clock_center $trunk_master $center_x $center_y $root_net]

# Taps by band (south to north) and column (west to east), number 4*band+column
set tap_nets   {}
set tap_points {}
foreach half {0 1} {
    set level1 [trunk_buffer clock_h1_$half $trunk_master [lindex $branch_xs $half] $center_y $center_net]
    foreach side {0 1} {
        set y2 [lindex $boundary_ys $side]
        set level2 [trunk_buffer clock_h2_${half}_$side $trunk_master [lindex $branch_xs $half] $y2 $level1]
        foreach column_in_half {0 1} {
            set column [expr {2 * $half + $column_in_half}]
            set x3 [lindex $tap_xs $column]
            set level3 [trunk_buffer clock_h3_${column}_$side $trunk_master $x3 $y2 $level2]
            foreach band_in_side {0 1} {
                set band [expr {2 * $side + $band_in_side}]
                set tap  [expr {4 * $band + $column}]
                dict set tap_nets   $tap [trunk_buffer clock_tap_$tap $trunk_master $x3 [lindex $tap_ys $band] $level3]
                dict set tap_points $tap [list $x3 [lindex $tap_ys $band]]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Sinks to their nearest tap
# ------------------------------------------------------------------------------

proc nearest_tap {x y} {
    set best ""
    set best_distance 1.0e9
    dict for {tap point} $::tap_points {
        lassign $point tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    return $best
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list [expr {$x / double($::units)}] [expr {$y / double($::units)}]
}

set moved 0
foreach iterm $old_sinks {
    if {[$iterm isOutputSignal]} continue
    if {[lsearch -exact $trunk_cells [$iterm getInst]] >= 0} continue
    set tap [nearest_tap {*}[pin_point $iterm]]
    $iterm disconnect
    $iterm connect [dict get $tap_nets $tap]
    incr moved
}
puts "clock_tree: $moved sinks of $main_clock_port moved to 16 taps"

# ------------------------------------------------------------------------------
# Gate copies
# ------------------------------------------------------------------------------

# Unit gates are the tge_clock_gate cells (u_gate*.u_cell). Every other gate
# was inferred by synthesis and stays beside its registers.
proc unit_gate {inst} {
    expr {[string match ICG* [[$inst getMaster] getName]] && [string match *u_gate*.u_cell* [$inst getName]]}
}
proc inferred_gate {inst} {
    expr {[string match ICG* [[$inst getMaster] getName]] && ![unit_gate $inst]}
}

# Each unit clock gate gets a copy at every tap that serves enough of its
# registers, with the same enable and test enable, so that every leaf tree
# starts at a tap. Smaller groups stay with the gate's largest group.
set leaf_nets [dict values $tap_nets]
set gate_taps {}
set gate_copies 0
foreach gate [$block getInsts] {
    if {![unit_gate $gate]} continue

    # Each gate drives a whole leaf tree, so it takes a stronger size.
    $gate swapMaster [$db findMaster $clock_gate_cell]
    set master [$gate getMaster]

    set gated_net [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        dict lappend groups [nearest_tap {*}[pin_point $iterm]] $iterm
    }
    set order [lsort -integer -decreasing -stride 2 -index 1 \
                   [concat {*}[lmap {tap members} $groups {list $tap [llength $members]}]]]
    set home [lindex $order 0]

    # The gate moves to its largest group's tap.
    lassign [dict get $tap_points $home] home_x home_y
    set home_clock [[$gate findITerm CLK] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [dict get $tap_nets $home]
    $gate setLocation [expr {round($home_x * $units) + 2000}] [expr {round($home_y * $units)}]
    lappend leaf_nets $gated_net
    lappend gate_taps $gate $home

    foreach {tap count} [lrange $order 2 end] {
        if {$count < $gate_group_minimum} continue
        set name  "[$gate getName]_tap$tap"
        set copy  [odb::dbInst_create $block $master $name]
        lassign [dict get $tap_points $tap] tap_x tap_y
        $copy setLocation [expr {round($tap_x * $units) + 2000}] [expr {round($tap_y * $units)}]
        $copy setPlacementStatus PLACED
        [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
        [$copy findITerm SE]  connect [[$gate findITerm SE] getNet]
        [$copy findITerm CLK] connect [dict get $tap_nets $tap]
        set copy_net [odb::dbNet_create $block "[$gated_net getName]_tap$tap"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm [dict get $groups $tap] {
            $iterm disconnect
            $iterm connect $copy_net
        }
        lappend leaf_nets $copy_net
        lappend gate_taps $copy $tap
        incr gate_copies
    }
}
puts "clock_tree: $gate_copies gate copies"

global_connect
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_cells {get_cells [$inst getName]}]

# ------------------------------------------------------------------------------
# Inferred gates
# ------------------------------------------------------------------------------

# The tree builder balances each gate's branch against the rest of its leaf
# tree, counting the gate's own delay, so a gate hangs higher in its tree and
# its registers arrive with their ungated neighbours.
source flow/gated/gate_sizes.tcl

# ------------------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------------------

# The register clock has a short tree of its own from its north pin.
lappend leaf_nets [[$block findBTerm $register_clock_port] getNet]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M6
clock_tree_synthesis \
    -clk_nets    [lmap net $leaf_nets {$net getName}] \
    -buf_list    $clock_leaf_cells \
    -max_slew    $clock_slew_aim \
    -max_skew    $clock_skew_limit
set_propagated_clock [all_clocks]

# The tree builder may hang a gate behind a leaf buffer of its tap. Every gate
# goes back onto its tap net, so that gated trees start at the tap and a delay
# chain on the tap's own registers leaves them alone.
foreach {gate tap} $gate_taps {
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne [dict get $tap_nets $tap]} {
        $clock_pin disconnect
        $clock_pin connect [dict get $tap_nets $tap]
    }
}

# A leaf buffer that drove only gates is left without loads.
set idle_buffers 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr idle_buffers
}
puts "clock_tree: $idle_buffers leaf buffers without loads removed"



# ------------------------------------------------------------------------------
# Leaf tree balance
# ------------------------------------------------------------------------------

# The tree builder balances each leaf tree on its own, and a gated tree comes
# later than an ungated one by the gate and its deeper fan-out. Each leaf
# root that is early gets a chain of delay buffers behind its driver until
# its latest register is within the balance tolerance of the latest of all.
set trunk_handles [lmap inst $trunk_cells {get_cells [$inst getName]}]
unset_dont_touch $trunk_handles
source flow/gated/clock_balance.tcl
set_dont_touch $trunk_handles
set_dont_touch [get_cells clock_delay*]

# ------------------------------------------------------------------------------
# Port budgets against the built tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/tge_func.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------------------

# SLVT stays out of hold buffers; setup repair may still use it.
# The gate copies take test_mode to every tap. Its case analysis in operation
# hides the net from repair, so it is lifted for the electrical repair.
set slvt_cells [get_lib_cells *_SL]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $slvt_cells
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build_dir/cts.odb
