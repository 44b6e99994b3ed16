# ------------------------------------------------------------------------------
# read_design.tcl   Libraries, design and constraints of a stage
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Stages up to placement time the slow corner alone. Later stages set
# stage_corners to {slow fast}, so that repair sees hold at the fast corner.
if {![info exists stage_corners]} {
    set stage_corners slow
}
if {[llength $stage_corners] == 1} {
    foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
} else {
    define_corners {*}$stage_corners
    foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
}

if {[info exists stage_database]} {
    read_db $stage_database
} else {
    read_verilog $build_dir/synth.v
    link_design $design_top
}

# Functional mode with the end-of-life derates. The derates are those of the
# slow corner, which makes hold at the fast corner slightly pessimistic.
# Behind the clock tree the port budgets count from the registers' mean clock
# arrival, so the SDC is read with the tree marked as built.
set corner_role slow
if {[info exists stage_tree_built]} {
    set ::clock_tree_built 1
}
read_sdc constraints/tge_func.sdc
if {[info exists stage_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
