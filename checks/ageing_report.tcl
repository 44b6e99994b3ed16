#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
# ageing_report.tcl   Table of fresh and end-of-life timing
# ------------------------------------------------------------------------------
# Usage: tclsh checks/ageing_report.tcl DIR DATABASE PENDING OUT

lassign $argv result_dir database pending_file out_file
if {$out_file eq ""} {
    puts stderr "usage: ageing_report.tcl DIR DATABASE PENDING OUT"
    exit 2
}

set clock_limit 50.0
set data_limit  120.0
set modes       {func shift}

proc missing {text} {
    puts stderr "ageing_report: FAIL $text"
    exit 1
}

proc read_lines {file} {
    if {![file exists $file]} {
        missing "no $file"
    }
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

# Open items by key, as the pending list holds them
set open_items {}
foreach line [read_lines $pending_file] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key]} {
        dict set open_items $key 1
    }
}

# ------------------------------------------------------------------------------
# Session results
# ------------------------------------------------------------------------------

proc session {corner mode age} {
    set file $::result_dir/ageing_${corner}_${mode}_${age}.txt
    set values {}
    foreach line [read_lines $file] {
        if {[regexp {^(\S+)\s+(.*)$} $line -> key value]} {
            dict set values $key $value
        }
    }
    set keys {setup_wns setup_tns setup_start setup_end hold_wns hold_tns hold_start hold_end}
    if {$corner eq "slow"} {
        lappend keys clock_slew clock_slew_at data_slew data_slew_at
    }
    foreach key $keys {
        if {![dict exists $values $key]} {
            missing "$file has no $key"
        }
    }
    return $values
}

foreach mode $modes {
    foreach {corner age} {slow fresh slow aged fast fresh} {
        dict set results $corner $mode $age [session $corner $mode $age]
    }
}
proc figure {corner mode age key} {
    dict get $::results $corner $mode $age $key
}

# A miss fails the table unless the pending list holds its key.
set verdicts {}
proc judge {label value limit sense {key ""}} {
    set missed [expr {$sense eq "min" ? $value < $limit : $value > $limit}]
    if {!$missed} {
        return pass
    }
    if {$key ne "" && [dict exists $::open_items $key]} {
        lappend ::verdicts "open: $label ($key)"
        return "open"
    }
    lappend ::verdicts "FAIL: $label"
    return FAIL
}

# ------------------------------------------------------------------------------
# Clock checks
# ------------------------------------------------------------------------------

proc clock_nets {corner mode} {
    set file $::result_dir/clock_nets_${corner}_${mode}.log
    set status ""
    set away ""
    set worst 0.0
    set worst_at -
    set pins 0
    foreach line [read_lines $file] {
        regexp {^exit status (\d+)$} $line -> status
        regexp {^above the leaf buffers\s+\d+\s+(\d+)} $line -> away
        if {[regexp {^(port|buffer input|buffer output|clock gate input|clock gate output|other tree cell input|other tree cell output|register clock pin|macro clock pin|data pin)\s+(\d+)\s+([\d.]+)\s+(\S+)$} \
                 $line -> kind count slew at]} {
            incr pins
            if {$slew > $worst} {
                set worst $slew
                set worst_at $at
            }
        }
    }
    if {$status eq "" || $away eq "" || $pins == 0} {
        missing "$file is not a complete clock net report"
    }
    list $status $away $worst $worst_at
}

proc clock_latency {corner mode} {
    set file $::result_dir/clock_latency_${corner}_${mode}.log
    set status ""
    set clocks {}
    foreach line [read_lines $file] {
        regexp {^exit status (\d+)$} $line -> status
        if {[regexp {^(\S+)\s+all\s+\d+\s+[\d.-]+\s+([\d.-]+)\s+[\d.-]+\s+([\d.-]+)$} $line -> clock mean skew]} {
            dict set clocks $clock [list $mean $skew]
        }
    }
    if {$status eq "" || ![dict exists $clocks clk]} {
        missing "$file is not a complete latency report"
    }
    list $status $clocks
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set out {}
lappend out "Ageing of $database"
lappend out "Fresh: 5% variation, macros 10%. Aged: end-of-life derates of the SS corner. Times in ps."
lappend out ""

lappend out "Setup at SS"
lappend out [format "%-6s %10s %10s %10s %10s %10s  %s" mode "WNS fresh" "WNS aged" cost "TNS fresh" "TNS aged" result]
foreach mode $modes {
    set fresh [figure slow $mode fresh setup_wns]
    set aged  [figure slow $mode aged setup_wns]
    set verdict [judge "setup at SS, $mode, aged, $aged ps" $aged 0.0 min routed_setup]
    lappend out [format "%-6s %10.1f %10.1f %10.1f %10.1f %10.1f  %s" $mode $fresh $aged [expr {$fresh - $aged}] \
                     [figure slow $mode fresh setup_tns] [figure slow $mode aged setup_tns] $verdict]
}
lappend out ""

lappend out "Worst setup path at SS"
lappend out [format "%-6s %-6s %-55s %s" mode age startpoint endpoint]
foreach mode $modes {
    foreach age {fresh aged} {
        lappend out [format "%-6s %-6s %-55s %s" $mode $age [figure slow $mode $age setup_start] [figure slow $mode $age setup_end]]
    }
    set same [expr {[figure slow $mode fresh setup_start] eq [figure slow $mode aged setup_start] &&
                    [figure slow $mode fresh setup_end] eq [figure slow $mode aged setup_end]}]
    set cost [expr {[figure slow $mode fresh setup_wns] - [figure slow $mode aged setup_wns]}]
    lappend out [format "%-6s %-6s ageing costs %.1f ps and %s" $mode "" $cost \
                     [expr {$same ? "leaves the worst path where it was" : "moves the worst path"}]]
}
lappend out ""

lappend out "Hold"
lappend out [format "%-6s %10s %10s %10s %10s  %s" mode "FF fresh" "TNS" "SS fresh" "SS aged" result]
foreach mode $modes {
    set fast [figure fast $mode fresh hold_wns]
    set verdict [judge "hold at FF, $mode, $fast ps" $fast 0.0 min routed_hold]
    lappend out [format "%-6s %10.1f %10.1f %10.1f %10.1f  %s" $mode $fast [figure fast $mode fresh hold_tns] \
                     [figure slow $mode fresh hold_wns] [figure slow $mode aged hold_wns] $verdict]
}
foreach mode $modes {
    lappend out [format "%-6s worst hold path at FF: %s -> %s" $mode [figure fast $mode fresh hold_start] [figure fast $mode fresh hold_end]]
}
lappend out ""

lappend out "Transitions at SS"
lappend out [format "%-6s %-6s %8s %8s  %-8s %s" mode nets worst limit result at]
foreach mode $modes {
    foreach {kind limit} [list clock $clock_limit data $data_limit] {
        set slew [figure slow $mode aged ${kind}_slew]
        set verdict [judge "$kind transition at SS, $mode, $slew ps" $slew $limit max]
        lappend out [format "%-6s %-6s %8.1f %8.0f  %-8s %s" $mode $kind $slew $limit $verdict [figure slow $mode aged ${kind}_slew_at]]
    }
}
lappend out ""

lappend out "Clock check (clock_nets.tcl and clock_latency.tcl)"
lappend out "nets: layers and transitions; clk late: mean late arrival at the clock pins"
lappend out [format "%-6s %-6s %-10s %10s %11s %10s %10s %-10s" corner mode "nets" "off M6/M7" "worst slew" "clk late" "clk skew" latency]
foreach corner {slow fast} {
    foreach mode $modes {
        lassign [clock_nets $corner $mode] status away worst worst_at
        set nets_verdict [expr {$status == 0 ? "pass" : "FAIL"}]
        if {$status != 0} {
            if {[dict exists $open_items clock_nets]} {
                set nets_verdict open
                lappend verdicts "open: clock nets at $corner, $mode (clock_nets)"
            } else {
                lappend verdicts "FAIL: clock nets at $corner, $mode"
            }
        }
        lassign [clock_latency $corner $mode] latency_status clocks
        lassign [dict get $clocks clk] mean skew
        set latency_verdict [expr {$latency_status == 0 ? "pass" : "FAIL"}]
        if {$latency_status != 0} {
            lappend verdicts "FAIL: clock latency and skew at $corner, $mode"
        }
        lappend out [format "%-6s %-6s %-10s %10d %11.1f %10.1f %10.1f %-10s" $corner $mode $nets_verdict $away $worst $mean $skew $latency_verdict]
    }
}
lappend out ""

foreach verdict $verdicts {
    lappend out $verdict
}
if {[llength [lsearch -all $verdicts "FAIL:*"]]} {
    lappend out "result: FAIL"
} else {
    lappend out "result: pass"
}

set channel [open $out_file w]
puts $channel [join $out "\n"]
close $channel
puts "ageing_report: table in $out_file"
