# ------------------------------------------------------------------------------
# read_layout.tcl   Layout, libraries and parasitics of one corner
# ------------------------------------------------------------------------------

source flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set check_database [setting CHECK_DATABASE $build_dir/routed.odb]
set check_corner   [setting CHECK_CORNER slow]
set check_mode     [setting CHECK_MODE func]
set check_sdc      [setting CHECK_SDC constraints/tge_$check_mode.sdc]
set check_spef     [setting CHECK_SPEF ""]
set check_dir      [setting CHECK_DIR build/checks]

if {![file exists $check_database]} {
    puts "FAIL: no database at $check_database"
    exit 1
}
switch $check_corner {
    slow    { set cell_libs $::env(SLOW_CELL_LIBS) }
    fast    { set cell_libs $::env(FAST_CELL_LIBS) }
    default { puts "FAIL: corner $check_corner is neither slow nor fast"; exit 1 }
}
if {![file exists $check_sdc]} {
    puts "FAIL: no constraints for mode $check_mode ($check_sdc)"
    exit 1
}
file mkdir $check_dir

# ------------------------------------------------------------------------------
# Libraries, database and mode
# ------------------------------------------------------------------------------

# One corner a session, since figures of several loaded corners mix.
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $check_database
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The derate file picks its corner from corner_role.
set ::corner_role $check_corner
read_sdc $check_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}

# The kit has one extraction corner, so one SPEF serves both libraries.
if {$check_spef ne "" && [file exists $check_spef]} {
    read_spef $check_spef
    set parasitics "read from $check_spef"
} elseif {$routed_nets > 0} {
    if {$check_spef eq ""} {
        set check_spef $check_dir/[file rootname [file tail $check_database]].spef
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $check_spef
    read_spef $check_spef
    set parasitics "extracted to $check_spef"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate, the database has no routing"
}
puts "layout: $check_database, $check_corner corner, $check_mode mode, parasitics $parasitics"

# A case under tests/cases may damage the design before the checks.
if {[setting CHECK_CASE ""] ne ""} {
    puts "layout: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}
