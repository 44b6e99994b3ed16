# ------------------------------------------------------------------------------
# write_netlist.tcl   Netlist and scan chain table of a database
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/scan_trace.tcl

set database   $::env(NETLIST_DATABASE)
set netlist    $::env(NETLIST_FILE)
set chain_file $::env(SCAN_CHAIN_FILE)

if {![file exists $database]} {
    puts "write_netlist: no database at $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Taps, fill and decaps have no logic and no model.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_cells [$master getName] }
    }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical_cells $netlist

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each link runs from a scan input or a flop's QN through buffers and
# inverters to the next SI pin or to a scan output. Functional loads and
# other ports on the way are passed over. The parity counts every
# inversion from scan_in to scan_out, QN pins included.
proc link_ends {net} {
    set ends {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend ends [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst        [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend ends [list flop $inst $parity]
            } elseif {[is_repeater $master_name]} {
                set step [string match INV* $master_name]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$parity ^ $step}]]
                    }
                }
            }
        }
    }
    return $ends
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}

set rows {}
set failures 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net     NULL
    if {$scan_in ne "NULL"} { set net [$scan_in getNet] }
    set length 0
    set parity 0
    set flops  {}
    while {1} {
        if {$net eq "NULL"} {
            puts "write_netlist: chain $chain is open after $length flops"
            incr failures
            break
        }
        set ends [link_ends $net]
        if {[llength $ends] != 1} {
            puts "write_netlist: chain $chain forks after $length flops at [$net getName]"
            incr failures
            break
        }
        lassign [lindex $ends 0] kind target link_parity
        set parity [expr {$parity ^ $link_parity}]
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                puts "write_netlist: chain $chain ends at $target"
                incr failures
            }
            break
        }
        lappend flops $target
        set parity [expr {$parity ^ 1}]
        incr length
        if {$length > $scan_flops} {
            puts "write_netlist: chain $chain loops"
            incr failures
            break
        }
        set net [[$target findITerm QN] getNet]
    }
    if {!$length} {
        lappend rows [list $chain none 0 $parity - - -]
        continue
    }
    set ends  [list [lindex $flops 0] [lindex $flops [expr {$length / 2}]] [lindex $flops end]]
    set names [lmap inst $ends { $inst getName }]
    lappend rows [list $chain [clock_port [lindex $flops 0]] $length $parity {*}$names]
}

# ------------------------------------------------------------------------------
# Chain table
# ------------------------------------------------------------------------------

set total 0
set out [open $chain_file w]
puts $out "# chain clock length parity first middle last"
foreach row $rows {
    lassign $row chain clock length parity first middle last
    puts $out [format "%-3d %-8s %6d %d %s %s %s" $chain $clock $length $parity $first $middle $last]
    incr total $length
}
close $out

if {$total != $scan_flops} {
    puts "write_netlist: $total of $scan_flops scan flops are on chains"
    incr failures
}
if {$failures} {
    file delete $chain_file
    exit 1
}
puts "write_netlist: $scan_flops scan flops in $scan_chains chains, table in $chain_file"
exit 0
