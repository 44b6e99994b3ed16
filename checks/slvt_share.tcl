# ------------------------------------------------------------------------------
# slvt_share.tcl   Share of SLVT cells in the layout
# ------------------------------------------------------------------------------

source flow/settings.tcl

set check_database $build_dir/routed.odb
if {[info exists ::env(CHECK_DATABASE)] && $::env(CHECK_DATABASE) ne ""} {
    set check_database $::env(CHECK_DATABASE)
}
if {![file exists $check_database]} {
    puts "FAIL: no database at $check_database"
    exit 1
}
read_db $check_database
set block [ord::get_db_block]
set db    [ord::get_db]

# A case under tests/cases may damage the design before the check.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

# Macros, well taps and spacers (fill and decap) are left out. Every other
# instance counts, tie cells and clock buffers included.
set left_out {BLOCK CORE_WELLTAP CORE_SPACER}
set counted  0
set excluded {}
set flavors  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type in $left_out || [$master isBlock]} {
        dict incr excluded $type
        continue
    }
    incr counted
    regexp {_([A-Z]+)$} [$master getName] -> flavor
    dict incr flavors $flavor
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set slvt  [expr {[dict exists $flavors SL] ? [dict get $flavors SL] : 0}]
set share [expr {$counted ? double($slvt) / $counted : 0.0}]
puts "slvt_share: $check_database"
puts [format "%-10s %8s %7s" Cells count share]
foreach flavor [lsort [dict keys $flavors]] {
    set count [dict get $flavors $flavor]
    puts [format "%-10s %8d %6.1f%%" *_$flavor $count [expr {100.0 * $count / max($counted, 1)}]]
}
puts [format "%-10s %8d" counted $counted]
dict for {type count} $excluded {
    puts [format "%-10s %8d  %s" "left out" $count $type]
}

if {$counted == 0} {
    puts "FAIL: no cells counted"
    exit 1
}
if {$share > $slvt_limit} {
    puts [format "FAIL: SLVT share %.1f%% is over the %.0f%% limit" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
    exit 1
}
puts [format "slvt_share: pass, %.1f%% SLVT against %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
exit 0
