# ------------------------------------------------------------------------------
# scan_swap.tcl   Flops to scan flops, enable tied to scan_en
# ------------------------------------------------------------------------------

# The router has no scan insertion, so the swap is done on the database: each
# flop is replaced by its scan twin of the same drive and Vt under the same
# name, with CLK, D and QN on their nets and SE on scan_en. SI stays open until
# the chains are stitched after global placement.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        if {![string match ICG* [$master getName]]} {
            lappend unswapped "[$inst getName] ([$master getName])"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable_net
    incr swapped
}

if {[llength $unswapped]} {
    error "scan_swap: sequential cells without a scan twin: [lrange $unswapped 0 9]"
}
puts "scan_swap: $swapped flops swapped"
