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

# The die, core margins included, takes the aspect ratio. Its height solves
# (aspect * H - 2 * margin) * (H - 2 * margin) = core area, and the core is
# then rounded to whole steps, the height up and the width to the nearest.
set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set margin_sum  [expr {2 * $core_margin}]
set quadratic_b [expr {-$margin_sum * ($die_aspect + 1)}]
set quadratic_c [expr {$margin_sum * $margin_sum - $core_area}]
set die_estimate [expr {(-$quadratic_b + sqrt($quadratic_b * $quadratic_b - 4 * $die_aspect * $quadratic_c)) / (2 * $die_aspect)}]
set core_height [expr {ceil(($die_estimate - $margin_sum) / $core_step) * $core_step}]
set core_width  [expr {round((($core_height + $margin_sum) * $die_aspect - $margin_sum) / $core_step) * $core_step}]
set die_width  [expr {$core_width + $margin_sum}]
set die_height [expr {$core_height + $margin_sum}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.4f:1)" \
          $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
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
