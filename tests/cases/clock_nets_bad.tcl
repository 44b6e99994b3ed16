# ------------------------------------------------------------------------------
# clock_nets_bad.tcl   Damaged clock trunk for the clock net check
# ------------------------------------------------------------------------------

set trunk_net [[$block findBTerm $main_clock_port] getNet]

# An M4 run of 20 um at the core center on the clock port's net
set core [$block getCoreArea]
set x    [expr {([$core xMin] + [$core xMax]) / 2}]
set y    [expr {([$core yMin] + [$core yMax]) / 2}]
set wire [$trunk_net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $trunk_net]
} else {
    $encoder append $wire
}
$encoder newPath [[$db getTech] findLayer M4] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * $dbu}] $y
$encoder end

# The root buffer swapped for a weak one
foreach iterm [$trunk_net getITerms] {
    set root [$iterm getInst]
    if {[string match BUF* [[$root getMaster] getName]]} {
        $root setDoNotTouch 0
        $root swapMaster [$db findMaster BUFx2_ASAP7_75t_L]
        break
    }
}
