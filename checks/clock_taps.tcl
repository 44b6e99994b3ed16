# ------------------------------------------------------------------------------
# clock_taps.tcl   Insertion delay under each tap of the main clock (report)
# ------------------------------------------------------------------------------
# For each of the 16 taps of the H-tree: the late arrival at the tap buffer's
# output, and the number, earliest, mean and latest late arrival of the
# register and macro clock pins below it, with the delay buffers, gates and
# leaf buffers that its subtree holds. The tree is walked from each tap net
# through every cell whose output is a clock net. A clock pin that no tap
# reaches, or one that two taps reach, stops the report.

source checks/read_layout.tcl

set report_file $check_dir/clock_taps.txt

proc late_ps {pin} {
    return [expr {[sta::Pin_arrival $pin rise max] * 1.0e12}]
}

set clock_nets {}
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}

set owner {}
set rows {}
for {set tap 0} {$tap < 16} {incr tap} {
    set tap_inst [$block findInst clock_tap_$tap]
    if {$tap_inst eq "NULL"} {
        puts "FAIL: no tap buffer clock_tap_$tap"
        exit 1
    }
    set tap_pin [get_pins clock_tap_$tap/Y]
    set counts [dict create delay 0 gate 0 buffer 0]
    set sinks {}
    set queue [list [[$tap_inst findITerm Y] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set next {}
            foreach other [$inst getITerms] {
                if {![$other isOutputSignal]} continue
                set out [$other getNet]
                if {$out ne "NULL" && [dict exists $clock_nets [$out getName]]} {
                    lappend next $out
                }
            }
            if {[llength $next]} {
                if {[string match clock_delay* $name]} {
                    dict incr counts delay
                } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                    dict incr counts gate
                } else {
                    dict incr counts buffer
                }
                lappend queue {*}$next
                continue
            }
            set sta_pin [sta::db_to_sta_pin $iterm]
            set pin_name [get_full_name $sta_pin]
            if {[dict exists $owner $pin_name]} {
                puts "FAIL: $pin_name lies below tap [dict get $owner $pin_name] and tap $tap"
                exit 1
            }
            dict set owner $pin_name $tap
            lappend sinks [late_ps $sta_pin]
        }
    }
    if {![llength $sinks]} {
        puts "FAIL: tap $tap reaches no clock pin"
        exit 1
    }
    set sorted [lsort -real $sinks]
    set mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
    lappend rows [list $tap [late_ps $tap_pin] [llength $sinks] [lindex $sorted 0] $mean [lindex $sorted end] \
                      [dict get $counts gate] [dict get $counts buffer] [dict get $counts delay]]
}

# Every clock pin of the main clock below a tap
set missing {}
foreach pin [get_pins -hierarchical * -filter "is_clock"] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_clock_gate]} continue
    set names [lmap clock [get_property $pin clocks] {get_property $clock name}]
    if {$main_clock_port ni $names} continue
    if {![dict exists $owner [get_full_name $pin]]} {
        lappend missing [get_full_name $pin]
    }
}
if {[llength $missing]} {
    puts "FAIL: [llength $missing] clock pins of $main_clock_port lie below no tap, such as [lindex $missing 0]"
    exit 1
}

set channel [open $report_file w]
puts $channel "# clock_taps.txt   Insertion delay under each tap, written by make clock-taps (checks/clock_taps.tcl)"
puts $channel "# $check_database, $check_corner corner, $check_mode mode, late rising arrivals in ps"
puts $channel [format "%-4s %9s %7s %9s %9s %9s %9s %6s %8s %7s" tap "tap out" pins earliest mean latest spread gates buffers delays]
set totals [dict create pins 0 gate 0 buffer 0 delay 0]
foreach row $rows {
    lassign $row tap tap_late count earliest mean latest gates buffers delays
    puts $channel [format "%-4s %9.1f %7d %9.1f %9.1f %9.1f %9.1f %6d %8d %7d" $tap $tap_late $count $earliest $mean $latest \
                       [expr {$latest - $earliest}] $gates $buffers $delays]
    dict incr totals pins $count
    dict incr totals gate $gates
    dict incr totals buffer $buffers
    dict incr totals delay $delays
}
puts $channel [format "%-4s %9s %7d %9s %9s %9s %9s %6d %8d %7d" all "" [dict get $totals pins] "" "" "" "" \
                   [dict get $totals gate] [dict get $totals buffer] [dict get $totals delay]]
close $channel
puts "clock_taps: [llength $rows] taps, [dict get $totals pins] clock pins, [dict get $totals delay] delay buffers in $report_file"
exit 0
