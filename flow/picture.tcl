# ------------------------------------------------------------------------------
# picture.tcl   Pictures of the placed layout
# ------------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build_dir/placed.def

# Cells need about 0.1 um a pixel to be drawn at all.
set die        [[ord::get_db_block] getDieArea]
set resolution 0.1

# Cells and macros, without the rails that would hide them; then the
# placement density and the estimated routing congestion.
gui::show "
    gui::set_display_controls {Layers/*}             visible false
    gui::set_display_controls {Instances/*}          visible true
    gui::set_display_controls {Nets/*}               visible false
    gui::set_display_controls {Misc/Instances/Names} visible true
    save_image -resolution $resolution [file normalize $build_dir/placed.png]
    gui::set_display_controls {Heat Maps/Placement Density} visible true
    save_image -resolution $resolution [file normalize $build_dir/placed_density.png]
    gui::set_display_controls {Heat Maps/Placement Density} visible false
    gui::set_display_controls {Heat Maps/Estimated Congestion (RUDY)} visible true
    save_image -resolution $resolution [file normalize $build_dir/placed_congestion.png]
    gui::set_display_controls {Heat Maps/Estimated Congestion (RUDY)} visible false
    gui::set_display_controls {Heat Maps/Placement Density} visible true
    save_image -resolution 0.4 [file normalize $build_dir/placed_small.png]
" false
