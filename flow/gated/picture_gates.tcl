# ------------------------------------------------------------------------------
# picture_gates.tcl   Inferred clock gates over the final layout
# ------------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build_dir/final.def

# The inferred gates are highlighted in one color and the unit gates and
# their tap copies in another, over the cells and macros without wires.
set block [ord::get_db_block]
set inferred {}
set units {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match *u_gate*.u_cell* [$inst getName]]} {
        lappend units [$inst getName]
    } else {
        lappend inferred [$inst getName]
    }
}
puts "picture_gates: [llength $inferred] inferred gates, [llength $units] unit gates and copies"

gui::show "
    gui::set_display_controls {Layers/*}             visible false
    gui::set_display_controls {Instances/*}          visible true
    gui::set_display_controls {Nets/*}               visible false
    foreach name {$inferred} { gui::highlight_inst \$name 0 }
    foreach name {$units} { gui::highlight_inst \$name 2 }
    save_image -resolution 0.5 [file normalize $build_dir/gates.png]
" false
