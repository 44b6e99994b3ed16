# ------------------------------------------------------------------------------
# floorplan_bad.tcl   Damaged floorplan for the floorplan check
# ------------------------------------------------------------------------------

# A west bank turned away from the channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master && [regexp $buffer_pattern [$inst getName] -> buffer] && $buffer == 0} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        break
    }
}

# An input pin moved to the north edge
set die  [$block getDieArea]
set bterm [$block findBTerm in_valid]
set bpin  [lindex [$bterm getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 100000 [expr {[$die yMax] - 100}] 100024 [$die yMax]
$bpin setPlacementStatus PLACED
