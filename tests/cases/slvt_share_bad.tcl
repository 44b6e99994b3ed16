# ------------------------------------------------------------------------------
# slvt_share_bad.tcl   Every second LVT cell swapped for SLVT
# ------------------------------------------------------------------------------

set lvt_cells 0
set swapped   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master getType] ne "CORE" || ![string match *_L $name] || [$inst isDoNotTouch]} continue
    if {[incr lvt_cells] % 2} continue
    set twin [$db findMaster [regsub {_L$} $name _SL]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "slvt_share_bad: $swapped of $lvt_cells LVT cells swapped to SLVT"
