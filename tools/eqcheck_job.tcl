# ------------------------------------------------------------------------------
# eqcheck_job.tcl   Input folder and job file of an eqcheck run
# ------------------------------------------------------------------------------

set usage "tclsh tools/eqcheck_job.tcl -folder DIR -top NAME (-reference REF.v | -golden NET.v)\
 -netlist NET.v -liberty FILES -clocks NAMES -constants {NAME VALUE ..} -remove_ports NAMES\
 -threads N -budget SECONDS \[-clock_gates as_cells|as_enables\] \[-hints DIR\]"
if {[llength $argv] % 2} {
    puts stderr $usage
    exit 2
}
set options [dict merge {-constants {} -remove_ports {} -clock_gates {} -hints {}} $argv]
foreach key {-folder -top -netlist -liberty -clocks -threads -budget} {
    if {![dict exists $options $key]} {
        puts stderr "eqcheck_job: $key is missing\n$usage"
        exit 2
    }
}
if {[dict exists $options -reference] == [dict exists $options -golden]} {
    puts stderr "eqcheck_job: give either -reference or -golden\n$usage"
    exit 2
}
set top     [dict get $options -top]
set removed [dict get $options -remove_ports]

proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

# Copy of a netlist in which each removed output becomes a wire, so that
# its driver stays in place
proc copy_netlist {source target} {
    global top removed
    set channel [open $source r]
    set text [read $channel]
    close $channel

    set head_start [string first "module $top" $text]
    set list_start [string first "(" $text $head_start]
    set list_stop  [string first ");" $text $list_start]
    if {$head_start < 0 || $list_start < 0 || $list_stop < 0} {
        error "eqcheck_job: no module $top in $source"
    }
    set ports [lmap port [split [string range $text $list_start+1 $list_stop-1] ","] {string trim $port}]
    set body  [string range $text $list_stop end]
    foreach port $removed {
        set index [lsearch -exact $ports $port]
        if {$index < 0} {
            error "eqcheck_job: $source has no port $port"
        }
        set ports [lreplace $ports $index $index]
        set pattern [string map [list @ $port] {^(\s*)output(\s+\[[^\]]+\])?\s+@;}]
        if {![regsub -line $pattern $body [string map [list @ $port] {\1wire\2 @;}] body]} {
            error "eqcheck_job: no output declaration of $port in $source"
        }
    }

    set channel [open $target w]
    puts -nonewline $channel [string range $text 0 $list_start]
    puts -nonewline $channel [join $ports ", "]
    puts -nonewline $channel $body
    close $channel
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so the job lives in the real folder and its inputs one level down.
set folder [file normalize [dict get $options -folder]]
file delete -force $folder
file mkdir $folder/in
set folder [exec realpath $folder]

copy_netlist [dict get $options -netlist] $folder/in/netlist.v

if {[dict exists $options -reference]} {
    set reference [dict get $options -reference]
    file copy $reference $folder/in/reference.v
    file copy $reference.boxes $folder/in/reference.v.boxes
    set golden    {in/reference.v in/reference.v.boxes}
    set candidate {in/netlist.v in/reference.v.boxes}
} else {
    copy_netlist [dict get $options -golden] $folder/in/golden.v
    set golden    {in/golden.v}
    set candidate {in/netlist.v}
}

# Synthesis hints, for a netlist with inferred clock gates
set hints {}
if {[dict get $options -hints] ne {}} {
    file copy [dict get $options -hints] $folder/in/hints
    set hints {in/hints}
}

# ------------------------------------------------------------------------------
# Job file
# ------------------------------------------------------------------------------

set liberty   [quoted [dict get $options -liberty]]
set clocks    [quoted [dict get $options -clocks]]
set constants [join [lmap {name value} [dict get $options -constants] {string cat "$name: $value"}] {, }]

set channel [open $folder/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - [quoted $golden]"
puts $channel "  - [quoted $candidate]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files:       $liberty"

# Against the RTL, registers are free: synthesis drops a few that hold a
# constant, so they can't pair one to one, and mode replace asks that every
# power-up of the netlist act as one of the RTL. Between two netlists every
# register has its partner of the same name, and the clock tree's copies of
# a clock gate stand in for their original.
if {[dict exists $options -reference]} {
    puts $channel "mode:                replace"
    puts $channel "golden_x:            free"
    puts $channel "coarse_cells:        true"
} else {
    puts $channel "registers:           paired"
    puts $channel "cloned_gates:        allow"
}

# Two clocks need control_rule off, which leaves glitches and crossings
# between the clocks unjudged.
puts $channel "clock:               $clocks"
puts $channel "control_rule:        off"
puts $channel "constants:           {$constants}"
if {[dict get $options -clock_gates] ne {}} {
    puts $channel "clock_gates:         [dict get $options -clock_gates]"
}
if {[llength $hints]} {
    puts $channel "hints:               [quoted $hints]"
}
puts $channel "threads:             [dict get $options -threads]"
puts $channel "budget_wall_s:       [dict get $options -budget]"
puts $channel "report_json:         report.json"
puts $channel "log_file:            eqcheck.log"
close $channel

puts "eqcheck_job: job in $folder/job.yaml"
