# ------------------------------------------------------------------------------
# ageing.tcl   Slack and transitions of one corner, mode and age
# ------------------------------------------------------------------------------

source flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set check_database [setting CHECK_DATABASE $build_dir/final.odb]
set check_spef     [setting CHECK_SPEF ""]
set check_corner   [setting CHECK_CORNER slow]
set check_mode     [setting CHECK_MODE func]
set check_age      [setting CHECK_AGE aged]
set check_dir      [setting CHECK_DIR build/checks]
set check_sdc      constraints/tge_$check_mode.sdc

foreach {label file} [list database $check_database parasitics $check_spef constraints $check_sdc] {
    if {$file eq "" || ![file exists $file]} {
        puts "ageing: FAIL no $label file ($file)"
        exit 1
    }
}
switch $check_corner {
    slow    { set cell_libs $::env(SLOW_CELL_LIBS) }
    fast    { set cell_libs $::env(FAST_CELL_LIBS) }
    default { puts "ageing: FAIL corner $check_corner is neither slow nor fast"; exit 1 }
}

# Fresh timing takes the derates that the set-up writes for the fast corner,
# which is checked fresh: the 5% variation and the macros' 10% alone.
switch $check_age {
    aged    { set derate_role $check_corner }
    fresh   { set derate_role fast }
    default { puts "ageing: FAIL age $check_age is neither aged nor fresh"; exit 1 }
}
if {$check_corner eq "fast" && $check_age eq "aged"} {
    puts "ageing: FAIL the fast corner is checked fresh only"
    exit 1
}
file mkdir $check_dir

# ------------------------------------------------------------------------------
# Libraries, layout, parasitics and mode
# ------------------------------------------------------------------------------

# One corner a session, since figures of several loaded corners mix. The
# port budgets count from the tree's mean arrival, so the SDC is read after
# the parasitics, with the tree marked as built.
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $check_database
read_spef $check_spef

unset -nocomplain ::env(SIGNOFF_ROLE) ::SIGNOFF_ROLE
set ::corner_role      $derate_role
set ::clock_tree_built 1
read_sdc $check_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set results [list corner $check_corner mode $check_mode age $check_age]

proc path_ends {side} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {[llength $ends] == 0} {
        return [list - -]
    }
    set worst [lindex $ends 0]
    list [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}

proc group_slack {side args} {
    set ends [find_timing_paths {*}$args -path_delay $side -sort_by_slack -group_path_count 1]
    if {[llength $ends] == 0} {
        return -
    }
    format %.1f [get_property [lindex $ends 0] slack]
}

foreach {label side} {setup max hold min} {
    lappend results ${label}_wns [format %.1f [worst_slack -$side]]
    lappend results ${label}_tns [format %.1f [total_negative_slack -$side]]
    lassign [path_ends $side] start end
    lappend results ${label}_start $start ${label}_end $end
}

# Register, input and output paths apart, for the hand-off constraints,
# which time the ports from clocks of their own
set register_clocks [all_registers -clock_pins]
set register_data   [all_registers -data_pins]
foreach {label side} {setup max hold min} {
    lappend results register_$label [group_slack $side -from $register_clocks -to $register_data]
    lappend results input_$label    [group_slack $side -from [all_inputs -no_clocks]]
    lappend results output_$label   [group_slack $side -to [all_outputs]]
}

# ------------------------------------------------------------------------------
# Transitions
# ------------------------------------------------------------------------------

# Every pin of every signal net, split into clock and data nets as the clock
# check splits them.
if {$check_corner eq "slow"} {
    set block [ord::get_db_block]
    set clock_nets {}
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }
    set worst {clock {0.0 -} data {0.0 -}}
    set timed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set kind [expr {[dict exists $clock_nets [$net getName]] ? "clock" : "data"}]
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [sta::db_to_sta_pin $iterm]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [sta::get_port_pin [get_ports [$bterm getName]]]
        }
        foreach pin $pins {
            set slew [expr {[sta::Pin_slew $pin max] * 1.0e12}]
            if {$slew > 0.0} {
                incr timed
            }
            if {$slew > [lindex [dict get $worst $kind] 0]} {
                dict set worst $kind [list $slew [get_full_name $pin]]
            }
        }
    }
    if {$timed == 0} {
        puts "ageing: FAIL no pin has a transition"
        exit 1
    }
    foreach kind {clock data} {
        lassign [dict get $worst $kind] slew name
        lappend results ${kind}_slew [format %.1f $slew] ${kind}_slew_at $name
    }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set result_file $check_dir/ageing_${check_corner}_${check_mode}_${check_age}.txt
set channel [open $result_file w]
foreach {key value} $results {
    puts $channel [format "%-14s %s" $key $value]
    puts [format "ageing: %-14s %s" $key $value]
}
close $channel
puts "ageing: results in $result_file"
exit 0
