# ------------------------------------------------------------------------------
# regions_bad.tcl   Lane band 0 emptied into the solver column
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set band_0 [expr {[$core yMin] + [$core dy] / $band_count}]
set target_x [expr {[$core xMax] - 10 * $dbu}]
set target_y [expr {[$core yMax] - 10 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    if {$y < $band_0 && $x > [$core xMin] + 70 * $dbu} {
        $inst setLocation $target_x $target_y
        incr moved
    }
}
puts "regions_bad: $moved cells moved from lane band 0"
