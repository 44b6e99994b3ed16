#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
# eol_derate_bad.tcl   Set-up script copies with loosened derates
# ------------------------------------------------------------------------------
# Usage: tclsh tests/cases/eol_derate_bad.tcl SCRIPT WORK_DIR PLATFORM_DIR "VT ..." "MACRO ..."

lassign $argv script work_dir platform_dir flavors macros
if {$macros eq ""} {
    puts stderr "usage: eol_derate_bad.tcl SCRIPT WORK_DIR PLATFORM_DIR VTS MACROS"
    exit 2
}

# Cases
# Each case sets factors in a copy of the script and names lines that the
# guard must print when it stops the copy. age_clock at 1.02 is lowered but
# still above 1, so a guard that floors only the products lets it through.
set cases {
    loosened {
        factors {age_clock 0.97 ocv_early 0.97 typical_only_late 1.02}
        lines {
            "factor age_clock 0.9700 is under 1.03"
            "factor ocv_early 0.9700 is over 0.95"
            "factor typical_only_late 1.0200 is under 1.10"
            "slow (SS) clock cell late derate 1.0185 is under 1.0815"
            "fast (FF) macro late derate 1.0200 is under 1.1000"
        }
    }
    ageing_off {
        factors {age_data 1.00 age_clock 1.00}
        lines {
            "factor age_data 1.0000 is under 1.07"
            "factor age_clock 1.0000 is under 1.03"
            "slow (SS) data cell late derate 1.0500 is under 1.1235"
            "slow (SS) clock cell late derate 1.0500 is under 1.0815"
            "slow (SS) macro late derate 1.1000 is under 1.1770"
        }
    }
    clock_ageing_low {
        factors {age_clock 1.02}
        lines {
            "factor age_clock 1.0200 is under 1.03"
            "slow (SS) clock cell late derate 1.0710 is under 1.0815"
        }
    }
    variation_loosened {
        factors {ocv_late 1.04 typical_only_early 0.95}
        lines {
            "factor ocv_late 1.0400 is under 1.05"
            "factor typical_only_early 0.9500 is over 0.90"
            "fast (FF) net late derate 1.0400 is under 1.0500"
            "macro early derate 0.9500 is over 0.90"
        }
    }
}

set channel [open $script]
set original [read $channel]
close $channel
file mkdir $work_dir

set failures 0
dict for {case entry} $cases {
    set text $original

    # Each factor must be set exactly once, or the copy would not loosen
    # what it names.
    foreach {name value} [dict get $entry factors] {
        set count [regsub -all -line "^set $name\[ \t\]+\[0-9.\]+\[ \t\]*$" $text "set $name $value" text]
        if {$count != 1} {
            puts "eol_derate_bad: FAIL $case: $name is set $count times in $script"
            incr failures
            continue
        }
    }

    set copy [file join $work_dir eol_derate_$case.tcl]
    set out_file [file join $work_dir eol_derate_$case.sdc]
    set log_file [file join $work_dir eol_derate_$case.log]
    file delete $out_file
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel

    # Run
    set stopped [catch {exec tclsh $copy $platform_dir $flavors $macros $out_file 2>@1} output]
    set channel [open $log_file w]
    puts $channel $output
    close $channel

    # Judge
    set missing {}
    foreach line [dict get $entry lines] {
        if {[string first "eol_derate: FAIL $line" $output] < 0} {
            lappend missing $line
        }
    }
    if {!$stopped} {
        puts "eol_derate_bad: FAIL $case: the guard let [dict get $entry factors] through"
        incr failures
    } elseif {[file exists $out_file]} {
        puts "eol_derate_bad: FAIL $case: a derate file was written"
        incr failures
    } elseif {[llength $missing]} {
        foreach line $missing {
            puts "eol_derate_bad: FAIL $case: the guard did not print \"$line\""
        }
        incr failures
    } else {
        puts "eol_derate_bad: PASS $case: stopped, [llength [dict get $entry lines]] lines found, no derate file"
    }
}

if {$failures} {
    puts "eol_derate_bad: FAIL $failures of [dict size $cases] loosened set-ups were not stopped as expected"
    exit 1
}
puts "eol_derate_bad: PASS the guard stopped all [dict size $cases] loosened set-ups"
