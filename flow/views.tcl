# ------------------------------------------------------------------------------
# views.tcl   Hand-off views of one corner or mode
# ------------------------------------------------------------------------------

source flow/settings.tcl

set database  $::env(VIEWS_DATABASE)
set views_dir $::env(VIEWS_DIR)
set step      $::env(VIEWS_STEP)
set corner    $::env(VIEWS_CORNER)

if {![file exists $database]} {
    puts "views: no database at $database"
    exit 1
}
if {$step ni {layout timing constraints}} {
    puts "views: unknown step $step"
    exit 1
}
file mkdir $views_dir

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

# One corner a session. With both loaded, the fast model takes the slow
# clock-to-output times and hides hold misses at the top level.
switch $corner {
    slow    { set cell_libs $::env(SLOW_CELL_LIBS) }
    fast    { set cell_libs $::env(FAST_CELL_LIBS) }
    default { puts "views: unknown corner $corner"; exit 1 }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $database

set block  [ord::get_db_block]
set routed [expr {[[$block findNet $main_clock_port] getWire] ne "NULL"}]

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------

if {$step eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef

    # Taps, fill and decaps carry no logic, so the logical netlist leaves
    # them out. The power netlist keeps them for LVS.
    set physical_cells {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical_cells [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_cells $views_dir/$design_top.v
    write_verilog -include_pwr_gnd $views_dir/${design_top}_pg.v
    exit 0
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# The kit's extraction rules hold a single model (DensityModel 0) for every
# corner, so both corners get the same wire values.
set spef_file $views_dir/${design_top}_$corner.spef
if {$routed && $step eq "timing"} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
} elseif {$routed} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    puts "views: $database is not routed, so timing rests on placement estimates and no SPEF is written"
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The SDC reads the corner's derates, and its port budgets follow the tree
# once it is built.
set corner_role      $corner
set clock_tree_built $routed
read_sdc $::env(VIEWS_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

if {$step eq "timing"} {
    write_timing_model -library_name ${design_top}_$corner \
        $views_dir/${design_top}_$corner.lib
    exit 0
}

# ------------------------------------------------------------------------------
# Derated constraints
# ------------------------------------------------------------------------------

write_sdc -digits 4 $views_dir/[file tail $::env(VIEWS_SDC)]
