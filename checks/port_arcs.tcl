# ------------------------------------------------------------------------------
# port_arcs.tcl   Port-to-register and register-to-port arcs of the layout
# ------------------------------------------------------------------------------

source flow/settings.tcl

foreach name {CHECK_DATABASE CHECK_SPEF CHECK_SDC CHECK_CORNER CHECK_ARCS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "port_arcs: FAIL $name is not set"
        exit 1
    }
}
set check_database $::env(CHECK_DATABASE)
set check_spef     $::env(CHECK_SPEF)
set check_sdc      $::env(CHECK_SDC)
set check_corner   $::env(CHECK_CORNER)
set arcs_file      $::env(CHECK_ARCS)
set port_patterns  {in_* out_* reg_*}

foreach file [list $check_database $check_spef $check_sdc] {
    if {![file exists $file]} {
        puts "port_arcs: FAIL no file $file"
        exit 1
    }
}
switch $check_corner {
    slow    { set cell_libs $::env(SLOW_CELL_LIBS) }
    fast    { set cell_libs $::env(FAST_CELL_LIBS) }
    default { puts "port_arcs: FAIL corner $check_corner is neither slow nor fast"; exit 1 }
}

# ------------------------------------------------------------------------------
# Layout at the model's conditions
# ------------------------------------------------------------------------------

# The timing model is written from the same SDC and derates. Its tables start
# at ideal port and clock transitions and at the pin's own load, so the ports
# get no outside load and no uncertainty here. The load is set ahead of the
# parasitics, since a later one is timed wrongly until they are read again.
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $check_database
unset -nocomplain ::env(SIGNOFF_ROLE) ::SIGNOFF_ROLE
set ::corner_role      $check_corner
set ::clock_tree_built 0
read_sdc $check_sdc
set_propagated_clock [all_clocks]
set_load 0.0 [all_outputs]
set_clock_uncertainty 0.0 [all_clocks]
read_spef $check_spef

# ------------------------------------------------------------------------------
# Ports and their clocks
# ------------------------------------------------------------------------------

# A port belongs to the clock that its worst path starts or ends on. Clock
# ports and ports that no clock times (the reset) carry no arc.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}

set ports {}
set unclocked {}
foreach port [get_ports $port_patterns] {
    set name [get_full_name $port]
    if {$name in $clock_sources} continue
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $option $port -path_delay max -group_path_count 1]
    set clock ""
    if {[llength $ends]} {
        set side [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]
        set clock [get_property [lindex $ends 0] $side]
    }
    if {$clock eq "" || $clock eq "NULL"} {
        lappend unclocked $name
        continue
    }
    dict set ports $name [list $direction [get_property $clock name]]
}
if {[dict size $ports] == 0} {
    puts "port_arcs: FAIL no port matching $port_patterns is timed against a clock"
    exit 1
}
puts "port_arcs: [dict size $ports] ports, not clocked: [join $unclocked {, }]"

# Port delays of zero against the clock edge, without reference pins
dict for {name entry} $ports {
    lassign $entry direction clock
    if {$direction eq "input"} {
        set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $name]
    } else {
        set_output_delay 0.0 -clock [get_clocks $clock] [get_ports $name]
    }
}

# ------------------------------------------------------------------------------
# Arcs
# ------------------------------------------------------------------------------

# With the port delay at zero, an input's setup constraint is the period less
# its setup slack and its hold constraint the negative of its hold slack. An
# output's late delay is the period less its setup slack and its early delay
# its hold slack.
proc edge_slack {option port side} {
    set ends [find_timing_paths $option $port -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} {
        return {}
    }
    set end [lindex $ends 0]
    list [get_property $end slack] [get_property [get_property $end startpoint_clock] name] \
        [get_property [get_property $end endpoint_clock] name]
}

set channel [open $arcs_file w]
puts $channel "# corner $check_corner, outside load 0.0, port and clock transitions 0.0, times in ps"
puts $channel "# unclocked [join $unclocked]"
puts $channel [format "%-16s %-6s %-5s %10s %s" port arc edge value clock]
set count 0
dict for {name entry} $ports {
    lassign $entry direction clock
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
        if {$direction eq "input"} {
            set arcs [list setup -${edge}_from max hold -${edge}_from min]
        } else {
            set arcs [list delay_max -${edge}_to max delay_min -${edge}_to min]
        }
        foreach {arc option side} $arcs {
            set found [edge_slack $option [get_ports $name] $side]
            if {$found eq ""} {
                puts $channel [format "%-16s %-6s %-5s %10s %s" $name $arc $edge - $clock]
                continue
            }
            lassign $found slack launch capture
            if {$launch ne $clock || $capture ne $clock} {
                puts "port_arcs: FAIL $name $arc $edge runs from $launch to $capture"
                exit 1
            }
            switch $arc {
                setup     { set value [expr {$period - $slack}] }
                hold      { set value [expr {-$slack}] }
                delay_max { set value [expr {$period - $slack}] }
                delay_min { set value $slack }
            }
            puts $channel [format "%-16s %-6s %-5s %10.2f %s" $name $arc $edge $value $clock]
            incr count
        }
    }
}
close $channel
puts "port_arcs: $count arcs in $arcs_file"
exit 0
