# ------------------------------------------------------------------------------
# handoff_sdc.tcl   Hand-off constraints against the flow's slack
# ------------------------------------------------------------------------------

foreach name {CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_CORNER CHECK_REFERENCE CHECK_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff_sdc: FAIL $name is not set"
        exit 1
    }
}
set netlist    $::env(CHECK_NETLIST)
set spef       $::env(CHECK_SPEF)
set sdc        $::env(CHECK_SDC)
set corner     $::env(CHECK_CORNER)
set reference  $::env(CHECK_REFERENCE)
set check_dir  $::env(CHECK_DIR)
set tolerance  2.0

foreach file [list $netlist $spef $sdc $reference] {
    if {![file exists $file]} {
        puts "handoff_sdc: FAIL no file $file"
        exit 1
    }
}
switch $corner {
    slow    { set cell_libs $::env(SLOW_CELL_LIBS) }
    fast    { set cell_libs $::env(FAST_CELL_LIBS) }
    default { puts "handoff_sdc: FAIL corner $corner is neither slow nor fast"; exit 1 }
}
file mkdir $check_dir

# ------------------------------------------------------------------------------
# Netlist, parasitics and the hand-off constraints alone
# ------------------------------------------------------------------------------

# A timer that keeps a layout database links the netlist to the cell
# abstracts, and the open timer links it to the Liberty views alone.
if {[llength [info commands read_lef]]} {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $netlist
link_design $::env(DESIGN_TOP)
read_spef $spef
read_sdc $sdc

if {[llength [info procs at_mean_arrival]] || [llength [info procs mean_clock_arrival]]} {
    puts "handoff_sdc: FAIL the constraints loaded the sign-off helper"
    exit 1
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

proc group_slack {side args} {
    set ends [find_timing_paths {*}$args -path_delay $side -sort_by_slack -group_path_count 1]
    if {[llength $ends] == 0} {
        return -
    }
    format %.1f [get_property [lindex $ends 0] slack]
}

set register_clocks [all_registers -clock_pins]
set register_data   [all_registers -data_pins]
set figures {}
foreach {label side} {setup max hold min} {
    dict set figures ${label}_wns     [format %.1f [worst_slack -$side]]
    dict set figures ${label}_tns     [format %.1f [total_negative_slack -$side]]
    dict set figures register_$label  [group_slack $side -from $register_clocks -to $register_data]
    dict set figures input_$label     [group_slack $side -from [all_inputs -no_clocks]]
    dict set figures output_$label    [group_slack $side -to [all_outputs]]
}

# ------------------------------------------------------------------------------
# Against the flow
# ------------------------------------------------------------------------------

set flow {}
set channel [open $reference]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+(\S+)$} $line -> key value]} {
        dict set flow $key $value
    }
}
close $channel

# The flow times the ports from a reference register, whose clock path
# shares the tree with a launching register, so an output path there gets
# reconvergence credit that a virtual clock can't give. Outputs, and the
# worst slacks they may set, can therefore read lower here, by at most the
# spread between the late and early mean arrival. Register and input paths
# must agree, and nothing may read higher than the flow's.
set spread 0.0
set channel [open $sdc]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_clock_latency -source -(early|late) (\S+) \[get_clocks \{(\S+)\}\]} $line -> side value clock]} {
        dict set latency $clock $side $value
    }
}
close $channel
if {![info exists latency]} {
    puts "handoff_sdc: FAIL $sdc gives no clock latency"
    exit 1
}
dict for {clock sides} $latency {
    if {![dict exists $sides early] || ![dict exists $sides late]} {
        puts "handoff_sdc: FAIL $clock has no early and late latency"
        exit 1
    }
    set spread [expr {max($spread, [dict get $sides late] - [dict get $sides early])}]
}

set failures 0
set result_file $check_dir/[file rootname [file tail $sdc]].txt
set report [open $result_file w]
set header [format "%-16s %10s %10s %10s  %s" figure "hand-off" flow difference allowed]
puts $header
puts $report $header
dict for {key value} $figures {
    if {![dict exists $flow $key]} {
        puts "handoff_sdc: FAIL $reference has no $key"
        incr failures
        continue
    }
    set other [dict get $flow $key]
    if {[string match *_tns $key]} {
        set low  -inf
        set high inf
        set allowed "shown only"
    } elseif {[regexp {^(register|input)_} $key]} {
        set low  -$tolerance
        set high $tolerance
        set allowed [format "%.1f to %.1f" $low $high]
    } else {
        set low  [expr {-$spread - $tolerance}]
        set high $tolerance
        set allowed [format "%.1f to %.1f" $low $high]
    }
    if {$value eq "-" || $other eq "-"} {
        set line [format "%-16s %10s %10s %10s  %s" $key $value $other - $allowed]
        if {$value ne $other} {
            puts "handoff_sdc: FAIL $key has paths in one session only"
            incr failures
        }
    } else {
        set difference [expr {$value - $other}]
        set line [format "%-16s %10.1f %10.1f %10.1f  %s" $key $value $other $difference $allowed]
        if {$difference < $low || $difference > $high} {
            puts [format "handoff_sdc: FAIL %s %.1f ps against the flow's %.1f ps" $key $value $other]
            incr failures
        }
    }
    puts $line
    puts $report $line
}
close $report

if {$failures} {
    puts "handoff_sdc: $failures figures out of their range ([file tail $sdc])"
    exit 1
}
puts [format "handoff_sdc: pass (%s, latency spread %.1f ps)" [file tail $sdc] $spread]
exit 0
