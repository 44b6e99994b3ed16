# ------------------------------------------------------------------------------
# views.tcl   Hand-off views of one corner or mode
# ------------------------------------------------------------------------------

source flow/settings.tcl

set database  $::env(VIEWS_DATABASE)
set views_dir $::env(VIEWS_DIR)
set step      $::env(VIEWS_STEP)
set corner    $::env(VIEWS_CORNER)

if {![file exists $database]} {
    puts "views: no database at $database"
    exit 1
}
if {$step ni {layout timing constraints}} {
    puts "views: unknown step $step"
    exit 1
}
file mkdir $views_dir

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

# One corner a session. With both loaded, the fast model takes the slow
# clock-to-output times and hides hold misses at the top level.
switch $corner {
    slow    { set cell_libs $::env(SLOW_CELL_LIBS) }
    fast    { set cell_libs $::env(FAST_CELL_LIBS) }
    default { puts "views: unknown corner $corner"; exit 1 }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $database

set block  [ord::get_db_block]
set routed [expr {[[$block findNet $main_clock_port] getWire] ne "NULL"}]

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------

if {$step eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef

    # Taps, fill and decaps carry no logic, so the logical netlist leaves
    # them out. The power netlist keeps them for LVS.
    set physical_cells {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical_cells [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_cells $views_dir/$design_top.v
    write_verilog -include_pwr_gnd $views_dir/${design_top}_pg.v
    exit 0
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# The kit's extraction rules hold a single model (DensityModel 0) for every
# corner, so both corners get the same wire values.
set spef_file $views_dir/${design_top}_$corner.spef
if {$routed && $step eq "timing"} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
} elseif {$routed} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    puts "views: $database is not routed, so timing rests on placement estimates and no SPEF is written"
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The SDC reads the corner's derates, and its port budgets follow the tree
# once it is built.
set corner_role      $corner
set clock_tree_built $routed
read_sdc $::env(VIEWS_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The model writer leaves the derates out of every clock-to-output arc: at
# SS, the arc of in_grant read 530 ps in the model against 579 ps in the
# layout. The model is therefore written to the work folder, and each
# output's late and early arrival is measured here with the derates and
# without them. flow/liberty_shift.py adds the difference to the output's
# delay tables and writes the view. The output delays are set to zero
# against each output's own clock first, so that the difference holds the
# arrival alone and no reference pin's latency.
proc output_arrivals {} {
    set arrivals {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {[dict exists $::output_clocks $name]} {
            set clock [dict get $::output_clocks $name]
        } else {
            continue
        }
        foreach edge {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1]
                if {[llength $ends] == 0} continue
                set slack [get_property [lindex $ends 0] slack]
                dict set arrivals [list $name $edge $side] [list $clock $slack]
            }
        }
    }
    return $arrivals
}

if {$step eq "timing"} {
    set work_dir $::env(VIEWS_WORK)
    file mkdir $work_dir
    write_timing_model -library_name ${design_top}_$corner \
        $work_dir/${design_top}_${corner}_model.lib

    set ::output_clocks {}
    foreach port [all_outputs] {
        set ends [find_timing_paths -to $port -path_delay max -group_path_count 1]
        if {[llength $ends] == 0} continue
        set clock [get_property [lindex $ends 0] endpoint_clock]
        if {$clock eq "" || $clock eq "NULL"} continue
        set clock_name [get_property $clock name]
        dict set ::output_clocks [get_full_name $port] $clock_name
        set_output_delay 0.0 -clock $clock $port
    }
    set derated [output_arrivals]
    unset_timing_derate
    set plain [output_arrivals]

    set channel [open $work_dir/${design_top}_${corner}_shift.txt w]
    puts $channel "# corner $corner: derated less underated arrival at each output, ps"
    puts $channel [format "%-24s %-5s %-4s %10s %s" port edge side shift clock]
    dict for {key entry} $derated {
        lassign $key name edge side
        lassign $entry clock slack
        if {![dict exists $plain $key]} {
            puts "views: $name $edge $side has a path only with the derates"
            exit 1
        }
        set plain_slack [lindex [dict get $plain $key] 1]
        # Setup slack falls as the arrival grows; hold slack grows with it.
        set shift [expr {$side eq "max" ? $plain_slack - $slack : $slack - $plain_slack}]
        puts $channel [format "%-24s %-5s %-4s %10.3f %s" $name $edge $side $shift $clock]
    }
    close $channel
    puts "views: [dict size $derated] output arrivals measured for the derate shift"
    exit 0
}

# ------------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------------

# The hand-off SDC of a mode and corner stands alone. The port delays of each
# clock count from a virtual clock whose source latency is the tree's mean
# early and late arrival at the registers, in place of a reference pin, and
# the corner's derates are written out. Outputs lose the reconvergence credit
# that the reference register shares with the launching one, so they read
# lower than in the flow, by at most the spread of the two latencies.
set mode_name [file rootname [file tail $::env(VIEWS_SDC)]]
set sdc_file  $views_dir/${mode_name}_$corner.sdc
set raw_file  $sdc_file.raw

# Mean arrival of the rising edge at the registers of a clock, in seconds.
# Macros and cells that drive a clock (gates, dividers) are no sinks.
proc mean_arrival {clock} {
    set edge  [lindex [$clock waveform] 0]
    set early 0.0
    set late  0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro]} continue
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} continue
        set early [expr {$early + [sta::Pin_arrival $pin rise min] - $edge}]
        set late  [expr {$late + [sta::Pin_arrival $pin rise max] - $edge}]
        incr count
    }
    if {$count == 0} {
        return {}
    }
    list [expr {$early / $count}] [expr {$late / $count}] $count
}

set real_clocks {}
set latencies   {}
foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} continue
    set name [get_property $clock name]
    lappend real_clocks $name
    if {!$routed} {
        dict set latencies $name {0.0 0.0}
        continue
    }
    set arrival [mean_arrival $clock]
    if {$arrival eq ""} {
        puts "views: clock $name reaches no register, so its ports have no mean arrival"
        exit 1
    }
    lassign $arrival early late count
    set early [sta::time_sta_ui $early]
    set late  [sta::time_sta_ui $late]
    dict set latencies $name [list $early $late]
    puts [format "views: %s mean arrival at %d registers, early %.2f, late %.2f" $name $count $early $late]
}

write_sdc -digits 4 $raw_file
set channel [open $raw_file]
set raw_lines [split [read $channel] "\n"]
close $channel
file delete $raw_file

# Commands that the writer continues over several lines become one line.
set commands {}
set pending  ""
foreach line $raw_lines {
    if {[string index $line end] eq "\\"} {
        append pending [string trim [string range $line 0 end-1]] " "
        continue
    }
    lappend commands "$pending[string trim $line]"
    set pending ""
}

proc virtual_name {name} {
    return ${name}_ports
}

set output {}
foreach command $commands {
    set verb [lindex [split $command] 0]
    if {[string match "# generated-by*" $command]} continue
    switch -- $verb {
        create_clock {
            lappend output $command
            if {![regexp -- {-name (\S+)} $command -> name] || $name ni $real_clocks} continue
            set virtual $command
            regsub -- {-name \S+} $virtual "-name [virtual_name $name]" virtual
            regsub -- { \[get_(ports|pins) \{[^\}]*\}\]$} $virtual "" virtual
            if {[regexp {get_(ports|pins)} $virtual]} {
                puts "views: the clock $name has more than one source: $command"
                exit 1
            }
            lassign [dict get $latencies $name] early late
            lappend output $virtual
            lappend output [format "set_clock_latency -source -early %.2f \[get_clocks {%s}\]" $early [virtual_name $name]]
            lappend output [format "set_clock_latency -source -late %.2f \[get_clocks {%s}\]" $late [virtual_name $name]]
        }
        set_clock_uncertainty {
            if {![regexp -- {^(.*) (\S+)$} $command -> head name] || $name ni $real_clocks} {
                puts "views: uncertainty not set on a single clock: $command"
                exit 1
            }
            lappend output $command "$head [virtual_name $name]"
        }
        set_input_delay -
        set_output_delay {
            if {![regexp -- {-clock \[get_clocks \{(\S+)\}\]} $command -> name] || $name ni $real_clocks} {
                puts "views: port delay without a clock of the design: $command"
                exit 1
            }
            regsub -- {-clock \[get_clocks \{\S+\}\]} $command "-clock \[get_clocks {[virtual_name $name]}\]" command
            regsub -- { -reference_pin \[get_pins \{[^\}]*\}\]} $command "" command
            lappend output $command
        }
        set_false_path -
        set_max_delay -
        set_min_delay -
        set_multicycle_path -
        set_clock_groups {
            foreach name $real_clocks {
                set command [string map [list "\[get_clocks {$name}\]" "\[get_clocks {$name [virtual_name $name]}\]"] $command]
            }
            lappend output $command
        }
        default {
            lappend output $command
        }
    }
}

set text [join $output "\n"]
foreach pattern {{^\s*source\s} {build/} {-reference_pin} {at_mean_arrival} {/opt/}} {
    if {[regexp -line -- $pattern $text]} {
        puts "views: the hand-off SDC still holds '$pattern'"
        exit 1
    }
}

set mode_label [regsub "^${design_top}_" $mode_name ""]
set role_text  [expr {$corner eq "slow" ? "end-of-life derates" : "fresh derates"}]
set channel [open $sdc_file w]
puts $channel "# [file tail $sdc_file]   $design_top constraints, $mode_label mode, $corner corner, $role_text"
puts $channel "# Generator: make views (flow/views.tcl), from the routed layout"
puts $channel [string trimright $text]
close $channel
puts "views: wrote $sdc_file"
