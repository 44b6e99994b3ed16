# ------------------------------------------------------------------------------
# eco.tcl   Last timing and router fixes on the routed database
# ------------------------------------------------------------------------------

set stage_database   $::env(BUILD_DIR)/routed.odb
set stage_corners    {slow fast}
set stage_tree_built 1
source flow/read_design.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set extraction_rules $platform_dir/rcx_patterns.rules
source flow/via_keepout.tcl
set via_keepouts [add_via_keepouts $block $via_keepout_masters $via_keepout_margin]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# A miss left by the routed repair is mended on extracted parasitics, with
# the filler taken out for the new cells and put back after. The test
# controls are constant in operation, which hides their nets from the slew
# limit and the scan paths from hold repair, so the ECO judges and repairs
# with them free.
proc slew_violations {} {
    with_output_to_variable report {report_check_types -max_slew -violators}
    regexp -all {VIOLATED} $report
}

proc timing_round {label} {
    global extraction_rules hold_margin filler_cells
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    set setup_slack [sta::worst_slack -max]
    set hold_slack  [sta::worst_slack -min]
    set slew_pins   [slew_violations]
    puts [format "eco: %s, setup %.1f ps, hold %.1f ps, %d slew violations" $label $setup_slack $hold_slack $slew_pins]
    if {$setup_slack < 0 || $hold_slack < 0 || $slew_pins > 0} {
        remove_fillers
        set_dont_use [get_lib_cells *_SL]
        repair_routed_timing -rounds 2 -hold_margin $hold_margin \
            -extract_args [list -ext_model_file $extraction_rules]
        unset_dont_use [get_lib_cells *_SL]
        filler_placement $filler_cells
        global_connect
    }
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

timing_round "routed database"

# ------------------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------------------

# Markers that the mending leaves are rerouted: the nets that the checker
# names lose their wires and are routed again, up to three times.
proc marker_nets {report} {
    set names {}
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                    lappend names $name
                }
            }
        }
    }
    close $channel
    lsort -unique $names
}

set markers [finish_route]
for {set attempt 0} {$attempt < 3 && $markers > 0} {incr attempt} {
    detailed_route -check_only -output_drc $build_dir/eco_markers.rpt
    set nets [marker_nets $build_dir/eco_markers.rpt]
    if {![llength $nets]} break
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: rerouting [llength $nets] nets: [join $nets { }]"
    detailed_route -output_drc $build_dir/eco_route.rpt -verbose 0
    set markers [finish_route]
}

# A marker that rerouting keeps coming back to sits at the pins of one cell.
# That cell takes the next drive strength, whose pins lie otherwise, and
# moves by a few sites, with the filler out, and its nets are routed again.
# Timing is then judged once more.
if {$markers > 0} {
    detailed_route -check_only -output_drc $build_dir/eco_markers.rpt
    set nets [marker_nets $build_dir/eco_markers.rpt]
    set shared {}
    foreach name $nets {
        foreach iterm [[$block findNet $name] getITerms] {
            dict incr shared [[$iterm getInst] getName]
        }
    }
    set moved {}
    dict for {name count} $shared {
        if {$count > 1} { lappend moved [$block findInst $name] }
    }
    if {[llength $moved]} {
        remove_fillers
        foreach inst $moved {
            set master [[$inst getMaster] getName]
            if {[regexp {^(\w+x)(\d)(_ASAP7_75t_\w+)$} $master -> stem drive flavor]
                    && [set larger [[ord::get_db] findMaster $stem[expr {$drive + 1}]$flavor]] ne "NULL"} {
                $inst swapMaster $larger
            }
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + round($eco_shift_sites * $site_width * 1000)}] $y
        }
        detailed_placement
        foreach inst $moved {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            }
        }
        puts "eco: moved [join [lmap inst $moved {$inst getName}] { }] by $eco_shift_sites sites"
        detailed_route -output_drc $build_dir/eco_route.rpt -verbose 0
        filler_placement $filler_cells
        global_connect
        set markers [finish_route]
        timing_round "after the marker fix"
        set markers [finish_route]
    }
}
puts "eco: $markers router markers left"
check_placement
set wiring_faults [check_wiring]
puts "eco: $wiring_faults wiring faults"
detailed_route -check_only -output_drc $build_dir/final_drc.rpt
remove_via_keepouts $via_keepouts

write_db  $build_dir/final.odb
write_def $build_dir/final.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Timing reads an extraction only with -for_timing, and otherwise keeps the
# estimates it had. Against the sign-off's parasitics of r05 this extraction
# read up to 2.7 ps more slack at single endpoints, so the flow stops unless
# both worst slacks keep the correlation margin.
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set final_setup [sta::worst_slack -max]
set final_hold  [sta::worst_slack -min]
puts [format "eco: final extraction, setup %.1f ps, hold %.1f ps" $final_setup $final_hold]
if {$final_setup < $correlation_margin || $final_hold < $correlation_margin} {
    error "eco: slack under the $correlation_margin ps correlation margin on the final extraction"
}
