# ------------------------------------------------------------------------------
# pin_copy.tcl   Ports on the pins of release 1.0's abstract
# ------------------------------------------------------------------------------

# Release 2.0 keeps every pin of release 1.0 in place, on the same layer and
# with the same shape. The pins come from release 1.0's hand-off abstract,
# whose first rectangle of each pin is its shape in die coordinates.
set pin_source $::env(GATED_PIN_LEF)
set channel [open $pin_source r]
set pin_name  ""
set pin_layer ""
set pin_shapes {}
set supply_pins {}
foreach line [split [read $channel] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN   { set pin_name [lindex $words 1]; set pin_layer "" }
        LAYER { set pin_layer [lindex $words 1] }
        USE   { if {[lindex $words 1] in {POWER GROUND}} { lappend supply_pins $pin_name } }
        RECT {
            if {$pin_name ne "" && ![dict exists $pin_shapes $pin_name]} {
                dict set pin_shapes $pin_name [list $pin_layer {*}[lrange $words 1 4]]
            }
        }
        END { if {[lindex $words 1] eq $pin_name} { set pin_name "" } }
    }
}
close $channel

# Each pin gets its shape exactly, in database units, as a placed pin. The
# pin placer would round a 69 nm pin to 70 nm.
set units [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $pin_shapes $name]} {
        error "pin_copy: $name has no pin in $pin_source"
    }
    lassign [dict get $pin_shapes $name] layer x0 y0 x1 y1
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    # Release 1.0 fixed the clock pin on its M5 track, and placed the rest.
    if {$name eq $main_clock_port} {
        $bpin setPlacementStatus FIRM
    } else {
        $bpin setPlacementStatus PLACED
    }
    incr placed
}
set signal_pins [expr {[dict size $pin_shapes] - [llength [lsort -unique $supply_pins]]}]
if {$placed != $signal_pins} {
    error "pin_copy: $placed ports placed, $signal_pins signal pins in $pin_source"
}
puts "pin_copy: $placed pins from $pin_source"

# ------------------------------------------------------------------------------
# Pin order of the stream edges
# ------------------------------------------------------------------------------

set order_file [open $build_dir/pin_order.txt w]
puts $order_file [format "%-6s %-14s %-6s %10s" edge port layer y_um]
foreach {edge pattern} {west in_* east out_*} {
    set rows {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend rows [list [expr {([$box yMin] + [$box yMax]) / 2000.0}] [$bterm getName] [[$box getTechLayer] getName]]
    }
    foreach row [lsort -real -index 0 $rows] {
        lassign $row y name layer
        puts $order_file [format "%-6s %-14s %-6s %10.3f" $edge $name $layer $y]
    }
}
close $order_file
