# ------------------------------------------------------------------------------
# floorplan.tcl   Release 1.0 outline, macros, pins, grid and scan flops
# ------------------------------------------------------------------------------

source flow/read_design.tcl

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The core is not sized from this netlist: release 2.0 takes the die and core
# of release 1.0, so that it fits the same footprint.
set core_width  295.92
set core_height 181.44
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

set block [ord::get_db_block]
set db    [ord::get_db]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.4f:1)" \
          $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} {
        return "SDF${edge}x${drive}_ASAP7_75t_${flavor}"
    }
    return ""
}

source flow/macro_place.tcl
source flow/taps.tcl
source flow/power_grid.tcl
source flow/gated/pin_copy.tcl
source flow/scan_swap.tcl
source flow/gated/test_enable.tcl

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
