# ------------------------------------------------------------------------------
# pin_place.tcl   Ports by edge and the stream pin order
# ------------------------------------------------------------------------------

set die        [$block getDieArea]
set die_width  [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

proc port_list {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -unique -dictionary $names]
}

proc span {center width} {
    format "%.3f-%.3f" [expr {$center - $width / 2}] [expr {$center + $width / 2}]
}

# Bus bits in ascending order, so that both stream edges keep sample order.
proc ordered {names} {
    lsort -dictionary $names
}

# ------------------------------------------------------------------------------
# West: input stream, in the gap between the banks of bands 1 and 2
# ------------------------------------------------------------------------------

set west_center [expr {$core_y0 + 2 * $band_height}]
set west_ports  [concat [port_list {in_valid in_start in_grant}] [ordered [port_list {in_tag* in_data*}]]]
set_io_pin_constraint -group -order -pin_names $west_ports -region left:[span $west_center $stream_span]

# ------------------------------------------------------------------------------
# East: output stream at mid-height
# ------------------------------------------------------------------------------

set east_center [expr {$core_y0 + $core_height / 2}]
set east_ports  [concat [port_list {out_valid out_start}] [ordered [port_list {out_tag* out_data*}]]]
set_io_pin_constraint -group -order -pin_names $east_ports -region right:[span $east_center $stream_span]

# ------------------------------------------------------------------------------
# North: register port above the register block
# ------------------------------------------------------------------------------

set north_center [expr {$die_width - $register_span / 2 - $core_margin}]
set north_ports  [port_list {reg_*}]
set_io_pin_constraint -pin_names $north_ports -region top:[span $north_center $register_span]

# ------------------------------------------------------------------------------
# South: clock at the center, then resets and test
# ------------------------------------------------------------------------------

# Chains are numbered from west to east, so each chain's pair of scan pins
# stands in that order too.
set south_center [expr {$die_width / 2}]

# The clock pin takes the M5 track nearest the center, since the router
# accepts M5 wire only on its tracks.
set clock_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set clock_x      [lindex [lsort -real -index 1 [lmap x $clock_tracks {list $x [expr {abs($x / 1000.0 - $south_center)}]}]] 0 0]
place_pin -pin_name $main_clock_port -layer M5 -location [list [expr {$clock_x / 1000.0}] 0] -pin_size {0.024 0.3}
set scan_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -group -order -pin_names $scan_ports -region bottom:[span $south_center $test_span]
set_io_pin_constraint -pin_names [port_list {rst_n test_mode scan_en}] -region bottom:[span $south_center $test_span]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 0.192

# ------------------------------------------------------------------------------
# Pin order of the stream edges
# ------------------------------------------------------------------------------

proc pin_center {bterm} {
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] \
                     [[$box getTechLayer] getName]]
    }
}

set order_file [open $build_dir/pin_order.txt w]
puts $order_file [format "%-6s %-14s %-6s %10s" edge port layer y_um]
foreach {edge ports} [list west $west_ports east $east_ports] {
    set rows {}
    foreach name $ports {
        set bterm [$block findBTerm $name]
        lassign [pin_center $bterm] x y layer
        lappend rows [list $y $name $layer]
    }
    foreach row [lsort -real -index 0 $rows] {
        lassign $row y name layer
        puts $order_file [format "%-6s %-14s %-6s %10.3f" $edge $name $layer $y]
    }
}
close $order_file
