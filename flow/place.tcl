# ------------------------------------------------------------------------------
# place.tcl   Global placement, scan chains, repair and legalization
# ------------------------------------------------------------------------------

set stage_database $::env(BUILD_DIR)/floorplan.odb
source flow/read_design.tcl

set block [ord::get_db_block]
source $platform_dir/setRC.tcl

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Ports and electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# SLVT may make up at most 32% of the cells: repair first with LVT alone and
# admit SLVT only where that leaves a miss.
set slvt_cells [get_lib_cells *_SL]
estimate_parasitics -placement
set_dont_use $slvt_cells
repair_timing -setup
unset_dont_use $slvt_cells
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup
}

# That repair resizes every cell and may take SLVT wherever it saves area.
# Cells with the most slack then go back to LVT until the share is met, and
# a last LVT-only repair mends what that cost.
proc slvt_candidates {} {
    set cells 0
    set found {}
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {[string match fake* $master] || [string match TAPCELL* $master]} continue
        incr cells
        if {![string match *_SL $master]} continue
        set slack 1.0e9
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} { set slack $pin_slack }
        }
        lappend found [list $cell $slack $master]
    }
    list $cells [lsort -real -decreasing -index 1 $found]
}

estimate_parasitics -placement
lassign [slvt_candidates] cells candidates
set excess [expr {[llength $candidates] - int(($slvt_limit - 0.01) * $cells)}]
if {$excess > 0} {
    foreach candidate [lrange $candidates 0 [expr {$excess - 1}]] {
        lassign $candidate cell slack master
        replace_cell $cell [regsub {_SL$} $master _L]
    }
    puts "place: $excess SLVT cells back to LVT"
    estimate_parasitics -placement
    set_dont_use $slvt_cells
    repair_timing -setup
    unset_dont_use $slvt_cells
}

# Timing repair leaves a few slews over the limit behind.
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_wns -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
if {$slvt > $slvt_limit * $cells} {
    error "place: SLVT share over [expr {100 * $slvt_limit}]%"
}

# Placed setup slack must be within 5% of the period before routing
set placed_wns [sta::worst_slack -max]
puts [format "place: worst setup slack %.1f ps" $placed_wns]

write_db  $build_dir/placed.odb
write_def $build_dir/placed.def

if {$placed_wns < -0.05 * 690} {
    error "place: setup slack [format %.1f $placed_wns] ps is worse than 5% of the period"
}
