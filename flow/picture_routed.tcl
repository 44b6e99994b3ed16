# ------------------------------------------------------------------------------
# picture_routed.tcl   Picture of the final layout
# ------------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build_dir/final.def

# Cells, macros and signal wires at 0.25 um a pixel, without the supply nets
# that would hide them, and a small copy at 0.5 um a pixel.
gui::show "
    gui::set_display_controls {Layers/*}             visible true
    gui::set_display_controls {Instances/*}          visible true
    gui::set_display_controls {Nets/*}               visible true
    gui::set_display_controls {Nets/Power}           visible false
    gui::set_display_controls {Nets/Ground}          visible false
    save_image -resolution 0.25 [file normalize $build_dir/final.png]
    save_image -resolution 0.5  [file normalize $build_dir/final_small.png]
" false
