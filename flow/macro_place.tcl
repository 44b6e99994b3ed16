# ------------------------------------------------------------------------------
# macro_place.tcl   Bank field and window memory column
# ------------------------------------------------------------------------------

set core        [$block getCoreArea]
set core_x0     [expr {[$core xMin] / 1000.0}]
set core_y0     [expr {[$core yMin] / 1000.0}]
set band_height [expr {$core_height / $band_count}]

proc on_grid {value step} {
    expr {round($value / $step) * $step}
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}

lassign [master_size $bank_master]   bank_width   bank_height
lassign [master_size $window_master] window_width window_height

# ------------------------------------------------------------------------------
# Bank field
# ------------------------------------------------------------------------------

# Buffer 0 is the west column, flush with the core edge, and buffer 1 the east
# column. Both face their pins (the macro's west edge at R0) into the channel.
set bank_x(0) $core_x0
set bank_x(1) [expr {$core_x0 + $bank_width + $bank_channel}]
set bank_orient(0) MY
set bank_orient(1) R0

set banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    if {![regexp $buffer_pattern [$inst getName] -> buffer] || ![regexp $lane_pattern [$inst getName] -> lane]} {
        error "macro_place: bank [$inst getName] has no buffer and lane in its name"
    }
    set band_y0 [expr {$core_y0 + $lane * $band_height}]
    switch [lindex $bank_alignment $lane] {
        low     { set y [expr {$band_y0 + $macro_halo}] }
        high    { set y [expr {$band_y0 + $band_height - $macro_halo - $bank_height}] }
        default { set y [expr {$band_y0 + ($band_height - $bank_height) / 2}] }
    }
    place_macro -macro_name [$inst getName] \
        -location [list [on_grid $bank_x($buffer) $site_width] [on_grid $y $row_height]] \
        -orientation $bank_orient($buffer)
    incr banks
}

# ------------------------------------------------------------------------------
# Window memory column
# ------------------------------------------------------------------------------

# One per band, east of the bank field, pins facing the lane logic.
set window_x [expr {$bank_x(1) + $bank_width + $window_gap}]
set windows 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $window_master} continue
    if {![regexp $lane_pattern [$inst getName] -> lane]} {
        error "macro_place: window memory [$inst getName] has no lane in its name"
    }
    set y [expr {$core_y0 + $lane * $band_height + ($band_height - $window_height) / 2}]
    place_macro -macro_name [$inst getName] \
        -location [list [on_grid $window_x $site_width] [on_grid $y $row_height]] \
        -orientation MY
    incr windows
}

if {$banks != 2 * $band_count || $windows != $band_count} {
    error "macro_place: placed $banks banks and $windows window memories"
}
