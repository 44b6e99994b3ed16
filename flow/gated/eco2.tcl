# ------------------------------------------------------------------------------
# eco2.tcl   ECO 2 on the routed database of release 2.0
# ------------------------------------------------------------------------------

set stage_database   $::env(ECO2_START)
set stage_corners    {slow fast}
set stage_tree_built 1
source flow/read_design.tcl
source flow/scan_trace.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set extraction_rules $platform_dir/rcx_patterns.rules

source $build_dir/eco2_cones.tcl

# The start database meets setup and hold with the test controls free, so a
# miss after the change is one that the change made.
proc free_test_controls {} {
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
}

proc hold_test_controls {} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

free_test_controls
extract_parasitics -for_timing -ext_model_file $extraction_rules
set start_setup [sta::worst_slack -max]
set start_hold  [sta::worst_slack -min]
puts [format "eco: start database, setup %.1f ps, hold %.1f ps" $start_setup $start_hold]
if {$start_setup < 0 || $start_hold < 0} { error "eco: the start database misses timing" }
hold_test_controls

proc um {value} {
    global units
    expr {$value / double($units)}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
set touched_nets {}

global_route -start_incremental

# ------------------------------------------------------------------------------
# Cells and nets of the changed cones
# ------------------------------------------------------------------------------

proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} {
        return "SDF${edge}x${drive}_ASAP7_75t_${flavor}"
    }
    error "eco: no scan twin for $master_name"
}

set new_insts {}
foreach entry $eco2_registers {
    lassign $entry name master
    if {[$block findInst $name] ne "NULL"} { error "eco: $name is in the start database" }
    lappend new_insts [odb::dbInst_create $block [$db findMaster [scan_twin $master]] $name]
}
set new_registers $new_insts
foreach entry $eco2_cells {
    lassign $entry name master
    lappend new_insts [odb::dbInst_create $block [$db findMaster $master] $name]
}
foreach name $eco2_nets {
    odb::dbNet_create $block $name
}

# A reference names a new net, the net on a start cell's pin, or a port's net.
proc resolve_net {kind args} {
    global block
    switch $kind {
        new  { set net [$block findNet [lindex $args 0]] }
        pin  {
            set inst [$block findInst [lindex $args 0]]
            if {$inst eq "NULL"} { error "eco: no cell [lindex $args 0]" }
            set net [[$inst findITerm [lindex $args 1]] getNet]
        }
        port {
            # A port reaches the logic through its input buffer alone.
            set net [[$block findBTerm [lindex $args 0]] getNet]
            set loads [$net getITerms]
            set buffer [[lindex $loads 0] getInst]
            if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
                error "eco: port [lindex $args 0] has no input buffer"
            }
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
            }
        }
    }
    if {$net eq "NULL"} { error "eco: no net for $kind $args" }
    return $net
}

foreach entry $eco2_connections {
    set rest [lassign $entry name pin]
    set net [resolve_net {*}$rest]
    [[$block findInst $name] findITerm $pin] connect $net
    if {![string match eco2_* [$net getName]]} { dict set touched_nets [$net getName] 1 }
}

# Changed inputs of start registers leave their old nets.
set old_nets {}
foreach entry $eco2_endpoints {
    set rest [lassign $entry name pin]
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [resolve_net {*}$rest]
    if {$old ne "NULL"} { lappend old_nets [$old getName] }
}
puts "eco: [llength $eco2_registers] registers and [llength $eco2_cells] cone cells added, [llength $eco2_endpoints] register inputs moved to the new cones"

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------

# A gate that drives no load any more is removed, and the nets behind it are
# looked at again. Registers, macros and clock cells stay.
proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

set removed {}
set queue $old_nets
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [net_loads $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set live 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [net_loads [$iterm getNet]]} {
            set live 1
        }
    }
    if {$live} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$input getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} continue
        lappend inputs [$input getName]
    }
    lappend removed "[$driver getName] ([$master getName])"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        dict set touched_nets $input 1
        lappend queue $input
    }
}
puts "eco: [llength $removed] dead gates removed: [join $removed {, }]"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both new flops take the leaf net of toggle_count, which is ungated. The
# nearest leaf can belong to an inferred gate that stays closed while its
# registers idle.
set clock_source [$block findInst {u_regs.toggle_count[0]$_DFFE_PP_}]
if {$clock_source eq "NULL"} { error "eco: no toggle_count flop in the start database" }
if {[clock_port $clock_source] ne "clk"} { error "eco: [$clock_source getName] is not clocked by clk" }
set leaf [[$clock_source findITerm CLK] getNet]
set domain_of {}
foreach inst $new_registers {
    dict set domain_of [$inst getName] clk
    [$inst findITerm CLK] connect $leaf
    puts "eco: [$inst getName] clocked from [$leaf getName] (clk)"
}
dict set touched_nets [$leaf getName] 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells on its data nets.
# Cells that meet only new cells wait for those, pass by pass.
proc pin_mean {inst placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![dict exists $placed [$peer getName]]} continue
            lassign [dict get $placed [$peer getName]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} { return {} }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set placed {}
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} { dict set placed [$inst getName] [center $inst] }
}
# The synchronizer's two flops sit together beside toggle_count, so that the
# first stage has a short wire to the second.
set targets {}
foreach inst $new_registers {
    dict set targets [$inst getName] [center $clock_source]
    dict set placed [$inst getName] [center $clock_source]
}
for {set pass 0} {$pass < 24 && [dict size $targets] < [llength $new_insts]} {incr pass} {
    foreach inst $new_insts {
        if {[lsearch -exact $new_registers $inst] >= 0} continue
        set point [pin_mean $inst $placed]
        if {[llength $point]} { dict set targets [$inst getName] $point }
    }
    foreach {name point} $targets { dict set placed $name $point }
}

# Filler is taken out only around each new cell's target, and every start
# cell is locked while the new ones are legalized. A flop needs 23 free sites
# in one row, which the filled rows of g4 seldom leave near a target, so its
# window reaches as far as legalization may move it.
set filler_window_x [expr {round(3.0 * $units)}]
set filler_window_y [expr {round(2.0 * $row_height * $units)}]
set register_window_x [expr {round(6.0 * $units)}]
set register_window_y [expr {round(2.0 * $row_height * $units)}]

proc place_new {insts targets} {
    global block start_insts filler_window_x filler_window_y register_window_x register_window_y
    set fillers {}
    foreach inst [$block getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { lappend fillers $inst }
    }
    set cleared 0
    foreach inst $insts {
        if {![dict exists $targets [$inst getName]]} { error "eco: no place found for [$inst getName]" }
        lassign [dict get $targets [$inst getName]] x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
        set window_x $filler_window_x
        set window_y $filler_window_y
        if {[[$inst getMaster] isSequential]} {
            set window_x $register_window_x
            set window_y $register_window_y
        }
        set keep {}
        foreach filler $fillers {
            set box [$filler getBBox]
            if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x &&
                [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
                odb::dbInst_destroy $filler
                incr cleared
            } else {
                lappend keep $filler
            }
        }
        set fillers $keep
    }
    puts "eco: $cleared filler cells cleared around [llength $insts] new cells"

    set moving {}
    foreach inst $insts { dict set moving [$inst getName] 1 }
    set statuses {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving [$inst getName]]} continue
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement -max_displacement {6 2}
    foreach inst $insts {
        lassign [dict get $targets [$inst getName]] x y
        lassign [center $inst] cx cy
        puts [format "eco: placed %-44s %-24s at (%.2f, %.2f), %.2f um from its target" [$inst getName] \
            [[$inst getMaster] getName] [um $cx] [um $cy] [expr {[um [expr {abs($cx - $x) + abs($cy - $y)}]]}]]
    }
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
}

place_new $new_insts $targets

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Scan links from a QN through repeaters to the next SI
proc scan_successor {inst} {
    set queue [list [[$inst findITerm QN] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master_name [[$load getMaster] getName]
            if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            if {[is_repeater $master_name]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return ""
}

proc distance {inst point} {
    lassign [center $inst] x y
    lassign $point px py
    expr {abs($x - $px) + abs($y - $py)}
}

# The new registers of a domain go between two neighbouring register-unit
# flops of a chain of that domain, at the link nearest to them, so that the
# chain grows by their number and its ends stay where they are.
foreach domain {clk} {
    set group {}
    foreach inst $new_registers {
        if {[dict get $domain_of [$inst getName]] eq $domain} { lappend group $inst }
    }
    set sum_x 0
    set sum_y 0
    foreach inst $group {
        lassign [center $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set middle [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]

    set best ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match u_regs.* $name] || [lsearch -exact $new_registers $inst] >= 0} continue
        if {![string match SDF* [[$inst getMaster] getName]] || [clock_port $inst] ne $domain} continue
        set next [scan_successor $inst]
        if {$next eq "" || ![string match u_regs.* [[$next getInst] getName]]} continue
        if {[lsearch -exact $new_registers [$next getInst]] >= 0} continue
        set cost [expr {[distance $inst $middle] + [distance [$next getInst] $middle]}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $inst $next] }
    }
    if {$best eq ""} { error "eco: no $domain chain link in the register block" }
    lassign $best cost previous next_si

    # Nearest-neighbour order from the link's first flop
    set order {}
    set here [center $previous]
    set left $group
    while {[llength $left]} {
        set pick [lindex $left 0]
        foreach inst $left {
            if {[distance $inst $here] < [distance $pick $here]} { set pick $inst }
        }
        lappend order $pick
        set here [center $pick]
        set left [lsearch -all -inline -not -exact $left $pick]
    }

    set link_net [$next_si getNet]
    $next_si disconnect
    dict set touched_nets [$link_net getName] 1
    set scan_enable [[[$next_si getInst] findITerm SE] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $link_net
        [$inst findITerm SE] connect $scan_enable
        set link_net [[$inst findITerm QN] getNet]
    }
    $next_si connect $link_net
    dict set touched_nets [$scan_enable getName] 1
    puts "eco: $domain scan link [$previous getName] -> [[$next_si getInst] getName] takes [join [lmap inst $order {$inst getName}] { -> }]"
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again, the new
# nets for the first time.
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched_nets] start nets rerouted, [llength $eco2_nets] new nets"
global_connect
global_route -end_incremental

source flow/via_keepout.tcl
set via_keepouts [add_via_keepouts $block $via_keepout_masters $via_keepout_margin]
detailed_route -output_drc $build_dir/eco2_route.rpt -verbose 0

filler_placement -prefix eco2_FILL_ $filler_cells
global_connect
set markers [finish_route]

# ------------------------------------------------------------------------------
# Timing of the change
# ------------------------------------------------------------------------------

# A miss is mended only where its path runs through a new cell or a net
# whose pins changed. A hold miss gets a delay buffer ahead of its endpoint,
# a setup miss the next drive strength for the new cells on its path. The
# test controls are left free, so that the new scan links are timed too.
set changed {}
foreach inst $new_insts { dict set changed [$inst getName] 1 }
foreach name [concat [dict keys $touched_nets] $eco2_nets] { dict set changed $name 1 }
set hold_cell BUFx2_ASAP7_75t_L

proc change_misses {kind} {
    global changed
    set misses {}
    foreach end [sta::find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
        set cells {}
        set made 0
        foreach pin [[$end path] pins] {
            set name [get_full_name $pin]
            set cell [string range $name 0 [expr {[string last / $name] - 1}]]
            set net [get_nets -quiet -of_objects $pin]
            if {[dict exists $changed $cell] || ($net ne "" && [dict exists $changed [get_full_name $net]])} { set made 1 }
            if {$cell ne ""} { lappend cells $cell }
        }
        if {$made} { lappend misses [list [get_full_name [$end pin]] [lsort -unique $cells] [$end slack]] }
    }
    return $misses
}

proc reroute {nets} {
    global block
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

for {set round 1} {$round <= 3} {incr round} {
    free_test_controls
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    puts [format "eco: routed change, round %d, setup %.1f ps, hold %.1f ps" $round [sta::worst_slack -max] [sta::worst_slack -min]]
    set setup_misses [change_misses max]
    set hold_misses  [change_misses min]
    hold_test_controls
    if {![llength $setup_misses] && ![llength $hold_misses]} break
    if {$round == 3} { error "eco: [llength $setup_misses] setup and [llength $hold_misses] hold misses of the change are left" }

    remove_via_keepouts $via_keepouts
    global_route -start_incremental
    set repaired {}
    set nets {}
    foreach miss $hold_misses {
        lassign $miss endpoint cells slack
        set pin [get_pins $endpoint]
        set net [[sta::sta_to_db_pin $pin] getNet]
        lappend nets $net
        set load [$block findInst [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]]
        lassign [center $load] x y
        set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco2_hold -net_name eco2_hold]
        set buffer [$block findInst [get_full_name $buffer]]
        lappend repaired $buffer
        dict set targets [$buffer getName] [list $x $y]
        dict set changed [$buffer getName] 1
        puts [format "eco: hold miss %.1f ps at %s, %s inserted" [expr {$slack * 1e12}] $endpoint [$buffer getName]]
    }
    foreach miss $setup_misses {
        lassign $miss endpoint cells slack
        foreach name $cells {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![dict exists $changed $name]} continue
            set master [$inst getMaster]
            if {[regexp {^(\w+x)(\d+)(_ASAP7_75t_\w+)$} [$master getName] -> stem drive flavor]
                    && [set larger [$db findMaster $stem[expr {$drive + 1}]$flavor]] ne "NULL"} {
                $inst swapMaster $larger
                lappend repaired $inst
                lassign [center $inst] x y
                dict set targets $name [list $x $y]
                puts [format "eco: setup miss %.1f ps at %s, %s now %s" [expr {$slack * 1e12}] $endpoint $name [$larger getName]]
            }
        }
    }
    if {![llength $repaired]} { error "eco: misses of the change that no scripted repair reaches" }
    set repaired [lsort -unique $repaired]
    place_new $repaired $targets
    foreach inst $repaired {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
        }
    }
    reroute [lsort -unique $nets]
    global_connect
    global_route -end_incremental
    set via_keepouts [add_via_keepouts $block $via_keepout_masters $via_keepout_margin]
    detailed_route -output_drc $build_dir/eco2_route.rpt -verbose 0
    filler_placement -prefix eco2_FILL_ $filler_cells
    global_connect
    set markers [finish_route]
}
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

puts "eco: $markers router markers left"
check_placement
set wiring_faults [check_wiring]
puts "eco: $wiring_faults wiring faults"
detailed_route -check_only -output_drc $build_dir/final_drc.rpt
remove_via_keepouts $via_keepouts

write_db  $build_dir/final.odb
write_def $build_dir/final.def

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# ------------------------------------------------------------------------------
# Change report
# ------------------------------------------------------------------------------

puts [exec python3 flow/eco1_report.py $::env(ECO2_START_DEF) $build_dir/final.def]
