# ------------------------------------------------------------------------------
# floorplan.tcl   Core, macros, pins, taps, grid and scan flops
# ------------------------------------------------------------------------------

source flow/read_design.tcl

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} {
        return "SDF${edge}x${drive}_ASAP7_75t_${flavor}"
    }
    return ""
}

set block [ord::get_db_block]
set db    [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [$db findMaster $twin]
        set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / 1.0e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {ceil(sqrt($core_area / $core_aspect) / $core_step) * $core_step}]
set core_width  [expr {ceil($core_height * $core_aspect / $core_step) * $core_step}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
          $cell_area $macro_area $core_width $core_height]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

source flow/macro_place.tcl
source flow/taps.tcl
source flow/power_grid.tcl
source flow/pin_place.tcl
source flow/scan_swap.tcl

# ------------------------------------------------------------------------------
# Report and save
# ------------------------------------------------------------------------------

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
puts [format "floorplan: utilization %.1f%% of %.1f um2" \
          [expr {100.0 * $placed_area / ($core_width * $core_height)}] [expr {$core_width * $core_height}]]

write_db $build_dir/floorplan.odb
