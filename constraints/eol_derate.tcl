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

# The set-up only tightens the base variation, never loosens it.
dict for {role rule} $rules {
    lassign $rule name voltage temperature data_late clock_late macro_late
    foreach late [list $data_late $clock_late] {
        if {$late < $ocv_late} { puts stderr "eol_derate: $role late derate $late below $ocv_late"; exit 1 }
    }
    if {$macro_late < $typical_only_late} { puts stderr "eol_derate: $role macro derate below $typical_only_late"; exit 1 }
}
if {$ocv_early > 0.95 || $typical_only_early > 0.90} {
    puts stderr "eol_derate: early derates looser than the base variation"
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
