# ------------------------------------------------------------------------------
# picture_eco2.tcl   ECO 2 cells over the final layout
# ------------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build_dir/final.def

# The new cells are highlighted over the cells and macros, without wires.
# The first picture is the die at 0.5 um a pixel, the second the register
# block around the new cells at 0.05 um a pixel.
set block [ord::get_db_block]
set new_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco2_cell* $name] || [string match eco2_hold* $name] ||
        [string match u_regs.u_sync_port_reset.* $name]} {
        lappend new_cells $inst
    }
}
puts "picture_eco2: [llength $new_cells] new cells"

set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach inst $new_cells {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
}
set units [$block getDbUnitsPerMicron]
set margin 8.0
set area [list [expr {$x_min / $units - $margin}] [expr {$y_min / $units - $margin}] \
               [expr {$x_max / $units + $margin}] [expr {$y_max / $units + $margin}]]

gui::show "
    gui::set_display_controls {Layers/*}             visible false
    gui::set_display_controls {Instances/*}          visible true
    gui::set_display_controls {Nets/*}               visible false
    foreach name {[lmap inst $new_cells {$inst getName}]} { gui::highlight_inst \$name 0 }
    save_image -resolution 0.5 [file normalize $build_dir/eco2_cells.png]
    save_image -area {$area} -resolution 0.05 [file normalize $build_dir/eco2_cells_zoom.png]
" false
