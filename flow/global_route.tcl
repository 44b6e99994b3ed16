# ------------------------------------------------------------------------------
# global_route.tcl   Global routing and repair on its parasitics
# ------------------------------------------------------------------------------

set stage_database   $::env(BUILD_DIR)/cts.odb
set stage_corners    {slow fast}
set stage_tree_built 1
source flow/read_design.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Clock nets above the leaf buffers take M6 and M7 only. The layer range of
# the clock nets leaves some of them to the router's choice, so every net of
# the clock network that reaches no register or macro gets it by name.
set_routing_layers -signal $signal_layers -clock $clock_layers

set upper_nets {}
set front [lmap port [list $main_clock_port $register_clock_port] {[$block findBTerm $port] getNet}]
while {[llength $front]} {
    set next {}
    foreach net $front {
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend next [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend next [[$inst findITerm GCLK] getNet]
            } else {
                set leaf 1
            }
        }
        if {!$leaf} { lappend upper_nets [$net getName] }
    }
    set front $next
}
set_net_routing -layers $clock_layers [get_nets $upper_nets]
puts "global_route: [llength $upper_nets] clock nets above the leaf buffers on $clock_layers"
global_route -congestion_report_file $build_dir/congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set slvt_cells [get_lib_cells *_SL]
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1

global_route -start_incremental
repair_design
repair_timing -setup
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $slvt_cells
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build_dir/global_route.odb
