#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
# eol_derate_bad.tcl   Set-up script copy with loosened derates
# ------------------------------------------------------------------------------
# Usage: tclsh tests/cases/eol_derate_bad.tcl SCRIPT OUT

lassign $argv script out_file
if {$out_file eq ""} {
    puts stderr "usage: eol_derate_bad.tcl SCRIPT OUT"
    exit 2
}
set channel [open $script]
set text [read $channel]
close $channel

# Clock ageing below 1 takes the slow clock cells under the base variation,
# the early factor rises above it, and the macro factor loses its 10%. Each
# factor must be set exactly once, or the copy would not loosen what it names.
foreach {name value} {age_clock 0.97 ocv_early 0.97 typical_only_late 1.02} {
    set count [regsub -all -line "^set $name\[ \t\]+\[0-9.\]+\[ \t\]*$" $text "set $name $value" text]
    if {$count != 1} {
        puts stderr "eol_derate_bad: $name is set $count times in $script"
        exit 1
    }
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
