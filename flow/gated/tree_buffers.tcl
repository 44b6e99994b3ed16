# ------------------------------------------------------------------------------
# tree_buffers.tcl   Main clock buffers and gates by their loads
# ------------------------------------------------------------------------------

set database   $::env(TREE_DATABASE)
set table_file $::env(TREE_TABLE)
set gate_file  $::env(TREE_GATES)
set clock_port clk

foreach path [list $database $gate_file] {
    if {![file exists $path]} {
        puts "tree_buffers: no file at $path"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Open fraction of every gate on the workload
# ------------------------------------------------------------------------------

set handle [open $gate_file]
set columns [split [gets $handle] \t]
set gate_column [lsearch $columns gate]
set open_column [lsearch $columns open_fraction]
if {$gate_column < 0 || $open_column < 0} {
    puts "tree_buffers: $gate_file has no gate or open_fraction column"
    exit 1
}
set open_fraction {}
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    dict set open_fraction [lindex $fields $gate_column] [lindex $fields $open_column]
}
close $handle

# Unit gate copies at the taps carry their gate's name and a tap suffix.
proc gate_fraction {gate} {
    regsub {_tap[0-9]+$} $gate {} base
    if {![dict exists $::open_fraction $base]} {
        puts "tree_buffers: gate $gate has no open fraction in $::gate_file"
        exit 1
    }
    dict get $::open_fraction $base
}

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc load_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[string match ICG* $name]} { return gate }
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} { return register }
    if {[regexp {^(BUF|HB|INV|CKINV)} $name]} { return buffer }
    return other
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

# Half perimeter of a net's pins, and its routed length where it has wires
proc net_lengths {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [pin_point $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set half_perimeter [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::units}]
    set wire [$net getWire]
    set routed [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $::units}]
    list $half_perimeter $routed
}

# Every buffer and gate below the port gets a row. The fraction is that of
# the main clock's edges at the cell's input, and at its output, which for a
# gate is its own open fraction.
set clock_net [[$block findBTerm $clock_port] getNet]
set rows {}
set stack [list [list $clock_net - 1.0 0]]
set visited [dict create [$clock_net getName] 1]
while {[llength $stack]} {
    lassign [lindex $stack end] net gate received level
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [load_kind [$inst getMaster]]
        if {$kind ni {buffer gate} || [[$iterm getMTerm] getName] ni {A CLK}} continue
        set output [[$inst findITerm [expr {$kind eq "gate" ? "GCLK" : "Y"}]] getNet]
        if {$output eq "NULL" || [dict exists $visited [$output getName]]} continue
        dict set visited [$output getName] 1
        set name [string map {\\ {}} [$inst getName]]
        set output_gate $gate
        set output_fraction $received
        if {$kind eq "gate"} {
            set output_gate $name
            set output_fraction [gate_fraction $name]
        }

        # Loads by kind, and by cell and pin
        set counts [dict create register 0 gate 0 buffer 0 macro 0 other 0]
        set pins {}
        foreach load [$output getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            dict incr counts [load_kind $master]
            dict incr pins "[$master getName]/[[$load getMTerm] getName]"
        }
        dict incr counts other [llength [$output getBTerms]]
        set driven {}
        if {[dict get $counts register] || [dict get $counts macro]} { lappend driven registers }
        if {[dict get $counts gate]} { lappend driven gates }
        if {[dict get $counts buffer]} { lappend driven buffers }
        if {[dict get $counts other]} { lappend driven others }
        set output_kind [expr {[llength $driven] == 1 && $driven ne "others" ? $driven : "mixed"}]

        set loads [tcl::mathop::+ {*}[dict values $counts]]
        lassign [net_lengths $output] half_perimeter routed
        set load_pins [join [lmap {key value} $pins {string cat $key : $value}] ,]
        lappend rows [list $name [[$inst getMaster] getName] $output_kind $loads {*}[dict values $counts] \
            [expr {$level + 1}] $gate $received $output_fraction \
            [format %.2f $half_perimeter] [format %.2f $routed] $load_pins]
        lappend stack [list $output $output_gate $output_fraction [expr {$level + 1}]]
    }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

file mkdir [file dirname $table_file]
set handle [open $table_file w]
puts $handle [join {instance cell kind loads registers gates buffers macros others level gate received output
    half_perimeter_um routed_um load_pins} \t]
foreach row [lsort -index 0 -dictionary $rows] {
    puts $handle [join $row \t]
}
close $handle
puts "tree_buffers: [llength $rows] buffers and gates of $clock_port in $database written to $table_file"
