# ------------------------------------------------------------------------------
# regions.tcl   Starting utilization and floorplan region densities
# ------------------------------------------------------------------------------

source flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Release 2.0 fills release 1.0's core, so its layout gives its own
# starting utilization and region target.
set core_utilization [setting CHECK_CORE_UTILIZATION $core_utilization]

set floorplan_database [setting CHECK_FLOORPLAN_DATABASE $build_dir/floorplan.odb]
set placed_database    [setting CHECK_DATABASE $build_dir/placed.odb]
foreach file [list $floorplan_database $placed_database] {
    if {![file exists $file]} {
        puts "FAIL: no database at $file"
        exit 1
    }
}

set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

proc area {box} {
    lassign $box x0 y0 x1 y1
    expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}
}

# Standard cells that take row space: taps count, spacers (fill and decap)
# come after routing and do not.
proc row_cell {master} {
    expr {![$master isBlock] && [$master getType] ne "CORE_SPACER"}
}

# ------------------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------------------

# Cell and macro area over the core area, without the halos, on the
# floorplan before placement adds any buffer.
read_db $floorplan_database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [row_cell $master]} {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set start [expr {$cell_area / ($core_width * $core_height)}]

# The floorplan rounds the core up to whole steps on both sides, which can
# only lower the utilization and by no more than one step a side.
set start_low [expr {$core_utilization * ($core_width - $core_step) / $core_width * ($core_height - $core_step) / $core_height}]
puts [format "starting utilization: %.1f%% of %.2f x %.2f um on %s, target %.0f%% (%.1f%% to %.1f%% after rounding)" \
          [expr {100 * $start}] $core_width $core_height $floorplan_database \
          [expr {100 * $core_utilization}] [expr {100 * $start_low}] [expr {100 * $core_utilization}]]
if {$start < $start_low - 0.0005 || $start > $core_utilization + 0.0005} {
    fail [format "starting utilization %.1f%% is off the %.0f%% target" [expr {100 * $start}] [expr {100 * $core_utilization}]]
}
ord::clear

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

read_db $placed_database
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# A case under tests/cases may damage the design before the checks.
if {[setting CHECK_CASE ""] ne ""} {
    source $::env(CHECK_CASE)
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set band_height [expr {($core_y1 - $core_y0) / $band_count}]

set keepouts {}
set bank_west_east  $core_x0
set bank_east_west  $core_x1
set bank_east_east  $core_x0
set window_east     $core_x0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                           [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    if {[$master getName] eq $bank_master && [regexp $buffer_pattern [$inst getName] -> buffer]} {
        if {$buffer == 0} {
            set bank_west_east [expr {max($bank_west_east, $x1)}]
        } else {
            set bank_east_west [expr {min($bank_east_west, $x0)}]
            set bank_east_east [expr {max($bank_east_east, $x1)}]
        }
    } elseif {[$master getName] eq $window_master} {
        set window_east [expr {max($window_east, $x1 + $macro_halo)}]
    }
}

# The solver column takes the east 20 um of the planned 209 um core and
# scales with the core width. The register block is its northern band.
set solver_west [expr {$core_x1 - ($core_x1 - $core_x0) * 20.0 / 209.0}]
set north_band  [expr {$core_y1 - $band_height}]

# The lane bands and the solver column start near 67% density, which is
# taken as within 5 points. The other regions have no limit.
set region_target [setting CHECK_REGION_TARGET 0.67]
set region_margin 0.05
set low  [expr {$region_target - $region_margin}]
set high [expr {$region_target + $region_margin}]

# Name, box in um, density limits
set regions [list \
    "bank field"           [list $core_x0 $core_y0 $bank_east_east $core_y1] {} {} \
    "bank channel"         [list $bank_west_east $core_y0 $bank_east_west $core_y1] {} {} \
    "window memory column" [list $bank_east_east $core_y0 $window_east $core_y1] {} {} \
    "lane bands"           [list $window_east $core_y0 $solver_west $core_y1] $low $high]
for {set band 0} {$band < $band_count} {incr band} {
    lappend regions "lane band $band" \
        [list $window_east [expr {$core_y0 + $band * $band_height}] $solver_west [expr {$core_y0 + ($band + 1) * $band_height}]] {} {}
}
lappend regions \
    "solver column"        [list $solver_west $core_y0 $core_x1 $core_y1] $low $high \
    "register block"       [list $solver_west $north_band $core_x1 $core_y1] {} {}

# Region area less macros and halos
proc free_area {region} {
    lassign $region rx0 ry0 rx1 ry1
    set clipped {}
    set xs [list $rx0 $rx1]
    set ys [list $ry0 $ry1]
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $rx0)}]
        set y0 [expr {max($y0, $ry0)}]
        set x1 [expr {min($x1, $rx1)}]
        set y1 [expr {min($y1, $ry1)}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set covered 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys $j+1]
            foreach box $clipped {
                lassign $box x0 y0 x1 y1
                if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
                    set covered [expr {$covered + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    expr {[area $region] - $covered}
}

# Cell area by region, at each cell's center
set region_cells {}
set register_port_area 0.0
set register_port_inside 0.0
set register_box [lindex $regions [expr {[lsearch -exact $regions "register block"] + 1}]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![row_cell $master]} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set cell_area [master_area $master]
    foreach {name region low high} $regions {
        lassign $region x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            dict set region_cells $name [expr {[dict exists $region_cells $name] ? [dict get $region_cells $name] + $cell_area : $cell_area}]
        }
    }
    if {[string match {u_regs.*} [$inst getName]]} {
        set register_port_area [expr {$register_port_area + $cell_area}]
        lassign $register_box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set register_port_inside [expr {$register_port_inside + $cell_area}]
        }
    }
}

puts ""
puts "regions of $placed_database, in core coordinates"
puts [format "%-22s %15s %15s %9s %9s %8s  %s" Region "x (um)" "y (um)" "free um2" "cell um2" density limit]
foreach {name region low high} $regions {
    lassign $region x0 y0 x1 y1
    set free  [free_area $region]
    set cells [expr {[dict exists $region_cells $name] ? [dict get $region_cells $name] : 0.0}]
    set density [expr {$free > 0 ? $cells / $free : 0.0}]
    set limit [expr {$low eq "" ? "none" : [format "%.0f%% to %.0f%%" [expr {100 * $low}] [expr {100 * $high}]]}]
    puts [format "%-22s %6.1f to %5.1f %6.1f to %5.1f %9.1f %9.1f %7.1f%%  %s" $name \
              [expr {$x0 - $core_x0}] [expr {$x1 - $core_x0}] [expr {$y0 - $core_y0}] [expr {$y1 - $core_y0}] \
              $free $cells [expr {100 * $density}] $limit]
    if {$low ne "" && ($density < $low || $density > $high)} {
        fail [format "%s density %.1f%% is not within %.0f points of %.0f%%" $name [expr {100 * $density}] \
                  [expr {100 * $region_margin}] [expr {100 * $region_target}]]
    }
}
if {$register_port_area > 0} {
    puts [format "register block holds %.0f%% of the register port's cell area" [expr {100 * $register_port_inside / $register_port_area}]]
}

if {$failures} {
    puts "regions: $failures failures"
    exit 1
}
puts "regions: pass"
exit 0
