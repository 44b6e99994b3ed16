# ------------------------------------------------------------------------------
# power_grid.tcl   Rails, M8 and M9 grid and macro connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap pitch from the bank field
# ------------------------------------------------------------------------------

# The pair pitch divides the bank column pitch. The pattern starts each pair
# with its VSS strap, and is set so that a VSS strap stands at the west edge
# of the window column. At six pairs a bank column the window memories, 8.36 um
# wide, then sit under two straps of each net: one whole and one that covers
# about 0.69 um of their M4 pins, wide enough for a full stack. A window
# memory draws its current through these stacks alone (see the static drop
# section of the specification).
set strap_pitch [expr {($bank_width + $bank_channel) / $pairs_per_bank}]
if {$strap_pitch > $strap_pitch_limit} {
    error "power_grid: strap pitch $strap_pitch over the drop limit $strap_pitch_limit"
}
set strap_offset [expr {fmod($window_x - $core_x0, $strap_pitch)}]

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

# The rails reach the M9 straps and the ring's M9 sides by via stacks at
# every crossing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_ring    -grid core -layers {M8 M9} -widths [list $ring_width $ring_width] \
                -spacings [list $ring_spacing $ring_spacing] -core_offsets [list $ring_offset $ring_offset]
add_pdn_stripe  -grid core -layer M1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe  -grid core -layer M2 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe  -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
                -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# ------------------------------------------------------------------------------
# Macro connections
# ------------------------------------------------------------------------------

# The core straps cross every macro and drop via stacks onto its M4 pins.
foreach master_name [list $bank_master $window_master] {
    define_pdn_grid -name macro_$master_name -voltage_domains CORE -macro \
        -cells $master_name -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid macro_$master_name -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns
}

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt

# Resistance of the two grid layers, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.0E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.0E-01
