# ------------------------------------------------------------------------------
# via_keepout.tcl   V1 keep-outs around the cut shapes of full adders
# ------------------------------------------------------------------------------

# The router keeps 18 nm between V1 cuts, but the deck wants 23 nm from corner
# to corner where both cuts sit under an M2 end. In the full adder cells it
# drops a V1 onto an M1 finger just beside the cell's own V1 of the same pin.
# A V1 obstruction around each such cut keeps the router's vias away from it
# while routing runs, and is removed again before the database is written.
proc add_via_keepouts {block masters margin} {
    set units [$block getDbUnitsPerMicron]
    set grow  [expr {round($margin * $units)}]
    set keepouts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set matched 0
        foreach pattern $masters {
            if {[string match $pattern [$master getName]]} { set matched 1 }
        }
        if {!$matched} continue
        set transform [$inst getTransform]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ne "V1"} continue
                    set rect [odb::Rect]
                    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    $transform apply $rect
                    lappend keepouts [odb::dbObstruction_create $block $layer \
                        [expr {[$rect xMin] - $grow}] [expr {[$rect yMin] - $grow}] \
                        [expr {[$rect xMax] + $grow}] [expr {[$rect yMax] + $grow}]]
                }
            }
        }
    }
    return $keepouts
}

proc remove_via_keepouts {keepouts} {
    foreach obstruction $keepouts {
        odb::dbObstruction_destroy $obstruction
    }
}
