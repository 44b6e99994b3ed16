#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
# eol_derate.tcl   End-of-life timing derates from the installed kit
# ------------------------------------------------------------------------------
# Usage: tclsh constraints/eol_derate.tcl PLATFORM_DIR "VT ..." "MACRO ..." OUT.sdc

lassign $argv platform_dir flavors macros out_file
if {$out_file eq ""} {
    puts stderr "usage: eol_derate.tcl PLATFORM_DIR VTS MACROS OUT"
    exit 2
}
set lib_dir [file join $platform_dir lib NLDM]

# ------------------------------------------------------------------------------
# Factors
# ------------------------------------------------------------------------------

# Base on-chip variation of every corner
set ocv_late  1.05
set ocv_early 0.95

# Ageing at the slow corner, on top of the variation
set age_data  1.07
set age_clock 1.03

# Instances with only a typical view
set typical_only_late  1.10
set typical_only_early 0.90

# ------------------------------------------------------------------------------
# Kit checks
# ------------------------------------------------------------------------------

proc liberty_value {file key} {
    set channel [open $file]
    set text [read $channel 20000]
    close $channel
    if {![regexp "$key\\s*:\\s*\"?(\[^;\"\]+)" $text -> value]} {
        error "$file has no $key"
    }
    return [string trim $value]
}

# corner name, role, supply and temperature as the kit's Liberty gives them
set corners {}
foreach {name role} {SS slow TT typical FF fast} {
    foreach flavor $flavors {
        set files [glob -nocomplain [file join $lib_dir "asap7sc7p5t_SEQ_${flavor}_${name}_nldm_*.lib"]]
        if {[llength $files] != 1} {
            puts stderr "eol_derate: no single $flavor $name sequential library in $lib_dir"
            exit 1
        }
        set seq [lindex $files 0]
    }
    lappend corners $name $role [liberty_value $seq nom_voltage] [liberty_value $seq nom_temperature]
}

# A macro counts as typical-only when the kit ships one Liberty file for it.
set typical_only {}
foreach macro $macros {
    set files [glob -nocomplain [file join $lib_dir "${macro}*.lib"]]
    if {[llength $files] == 0} {
        puts stderr "eol_derate: the kit has no Liberty for $macro"
        exit 1
    }
    if {[llength $files] == 1} {
        lappend typical_only $macro
    }
}

# ------------------------------------------------------------------------------
# Derates by corner
# ------------------------------------------------------------------------------

set rules {}
foreach {name role voltage temperature} $corners {
    if {$role eq "slow"} {
        set data_late  [expr {$ocv_late * $age_data}]
        set clock_late [expr {$ocv_late * $age_clock}]
        set macro_late [expr {$typical_only_late * $age_data}]
    } else {
        set data_late  $ocv_late
        set clock_late $ocv_late
        set macro_late $typical_only_late
    }
    dict set rules $role [list $name $voltage $temperature $data_late $clock_late $macro_late]
}

# ------------------------------------------------------------------------------
# Guard
# ------------------------------------------------------------------------------

# The set-up may only tighten the sign-off's variation, so every factor is
# held to a fixed floor of its own. A loosened factor stops the build before
# any derate file is written.
set floor_late        1.05
set floor_early       0.95
set floor_macro_late  1.10
set floor_macro_early 0.90

set loosened {}
dict for {role rule} $rules {
    lassign $rule name voltage temperature data_late clock_late macro_late
    foreach {objects factor} [list "data cell" $data_late "clock cell" $clock_late net $ocv_late] {
        if {$factor < $floor_late} {
            lappend loosened [format "%s (%s) %s late derate %.4f is under %.2f" $role $name $objects $factor $floor_late]
        }
    }
    if {[llength $typical_only] && $macro_late < $floor_macro_late} {
        lappend loosened [format "%s (%s) macro late derate %.4f is under %.2f" $role $name $macro_late $floor_macro_late]
    }
}
if {$ocv_early > $floor_early} {
    lappend loosened [format "early cell and net derate %.4f is over %.2f" $ocv_early $floor_early]
}
if {[llength $typical_only] && $typical_only_early > $floor_macro_early} {
    lappend loosened [format "macro early derate %.4f is over %.2f" $typical_only_early $floor_macro_early]
}
if {[llength $loosened]} {
    foreach text $loosened {
        puts stderr "eol_derate: FAIL $text"
    }
    puts stderr "eol_derate: the set-up would loosen [llength $loosened] derates, so no derate file is written"
    exit 1
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

set channel [open $out_file w]
puts $channel "# eol_derate.sdc   End-of-life derates, written by eol_derate.tcl"
puts $channel "# Kit: $lib_dir"
puts $channel ""
puts $channel "if {\[info exists ::SIGNOFF_ROLE\]} {"
puts $channel "    set derate_role \$::SIGNOFF_ROLE"
puts $channel "} elseif {\[info exists ::env(SIGNOFF_ROLE)\]} {"
puts $channel "    set derate_role \$::env(SIGNOFF_ROLE)"
puts $channel "} elseif {\[info exists ::corner_role\]} {"
puts $channel "    set derate_role \$::corner_role"
puts $channel "} else {"
puts $channel "    set derate_role slow"
puts $channel "}"
puts $channel ""
puts $channel "switch \$derate_role {"
dict for {role rule} $rules {
    lassign $rule name voltage temperature data_late clock_late macro_late
    puts $channel "    $role {"
    puts $channel "        # $name, $voltage V, $temperature C"
    puts $channel [format "        set_timing_derate -early -cell_delay        %.4f" $ocv_early]
    puts $channel [format "        set_timing_derate -late  -cell_delay -data  %.4f" $data_late]
    puts $channel [format "        set_timing_derate -late  -cell_delay -clock %.4f" $clock_late]
    puts $channel [format "        set_timing_derate -early -net_delay         %.4f" $ocv_early]
    puts $channel [format "        set_timing_derate -late  -net_delay         %.4f" $ocv_late]
    foreach macro $typical_only {
        puts $channel [format "        set_timing_derate -early -cell_delay        %.4f \[get_lib_cells */%s\]" $typical_only_early $macro]
        puts $channel [format "        set_timing_derate -late  -cell_delay        %.4f \[get_lib_cells */%s\]" $macro_late $macro]
    }
    puts $channel "    }"
}
puts $channel "    default {"
puts $channel "        error \"eol_derate: unknown corner role \$derate_role\""
puts $channel "    }"
puts $channel "}"
close $channel
