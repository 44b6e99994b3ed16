# ------------------------------------------------------------------------------
# read_design.tcl   Libraries, design and constraints of a stage
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

if {[info exists stage_database]} {
    read_db $stage_database
} else {
    read_verilog $build_dir/synth.v
    link_design $design_top
}

# Timing at the slow corner, functional mode, with the end-of-life derates
set corner_role slow
read_sdc constraints/tge_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
