# ------------------------------------------------------------------------------
# pin_order_bad.tcl   Two east stream pins swapped
# ------------------------------------------------------------------------------

proc pin_shape {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc move_pin {bterm shape} {
    lassign $shape layer x0 y0 x1 y1
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
}

set first  [$block findBTerm {out_data[3]}]
set second [$block findBTerm {out_data[4]}]
set first_shape  [pin_shape $first]
set second_shape [pin_shape $second]
move_pin $first  $second_shape
move_pin $second $first_shape
