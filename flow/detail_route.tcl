# ------------------------------------------------------------------------------
# detail_route.tcl   Detailed routing, routed repair and filler
# ------------------------------------------------------------------------------

set stage_database   $::env(BUILD_DIR)/global_route.odb
set stage_corners    {slow fast}
set stage_tree_built 1
source flow/read_design.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

source flow/via_keepout.tcl
set via_keepouts [add_via_keepouts $block $via_keepout_masters $via_keepout_margin]
puts "detail_route: [llength $via_keepouts] V1 keep-outs"
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
finish_route

# ------------------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------------------

set extraction_rules $platform_dir/rcx_patterns.rules
set_dont_use [get_lib_cells *_SL]
repair_routed_timing -rounds 3 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules]
unset_dont_use [get_lib_cells *_SL]
finish_route
remove_via_keepouts $via_keepouts

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

set wiring_faults [check_wiring]
set route_markers [detailed_route -check_only -output_drc $build_dir/route_check.rpt]
puts "detail_route: $wiring_faults wiring faults"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $build_dir/routed.odb
write_def $build_dir/routed.def

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
