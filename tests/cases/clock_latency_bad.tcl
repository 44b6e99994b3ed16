# ------------------------------------------------------------------------------
# clock_latency_bad.tcl   Register cut from its clock
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        puts "clock_latency_bad: [$inst getName] cut from its clock"
        [$inst findITerm CLK] disconnect
        break
    }
}
