# -----------------------------------------------------------------------------
# macro_place.tcl  Macro rows along the core edges
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round($::env(ROS_MACRO_HALO) * $dbu)}]
set gap   [expr {2 * $halo}]

set core_left   [$core xMin]
set core_bottom [$core yMin]
set core_right  [$core xMax]
set core_top    [$core yMax]

proc find_macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "macro_place: no macro instance $name"
    }
    return $inst
}

proc place_at {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro_place: %-32s %-3s x %9.2f to %9.2f  y %9.2f to %9.2f" [$inst getName] $orientation \
        [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] \
        [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

set trip_first  [find_macro u_egress.u_trip_first.u_sram]
set trip_second [find_macro u_egress.u_trip_second.u_sram]
set bank_u0     [find_macro u_engine_u.u_bank0.u_sram]
set bank_u1     [find_macro u_engine_u.u_bank1.u_sram]
set bank_d0     [find_macro u_engine_d.u_bank0.u_sram]
set bank_d1     [find_macro u_engine_d.u_bank1.u_sram]
set replica     [find_macro u_replica.u_sram]
set twiddle     [find_macro u_twiddle.u_sram]

# =============================================================================
# North and south rows
# =============================================================================

# The rows are packed against the east edge with one halo pair between
# macros. North macros are R0 and south macros MX, so every pin edge faces
# the middle band.
set x $core_right
foreach {north south} [list $trip_first $trip_second $bank_u1 $bank_d1 $bank_u0 $bank_d0] {
    set width  [[$north getMaster] getWidth]
    set height [[$north getMaster] getHeight]
    set x [expr {$x - $width}]
    place_at $north $x [expr {$core_top - $height}] R0
    place_at $south $x $core_bottom MX
    set x [expr {$x - $gap}]
}
set north_bottom [expr {$core_top - [[$bank_u0 getMaster] getHeight]}]

# =============================================================================
# Replica and twiddle at the west end
# =============================================================================

# The replica (MX, pins up) is centred at mid-height with the twiddle table
# (R0, pins down) above it. The channel between them holds the sample FIFO
# and decoder and opens on the west pins. The pair moves down only if the
# twiddle halo would reach the north row's halo.
set channel        [expr {$gap + round(80 * $dbu)}]
set replica_height [[$replica getMaster] getHeight]
set twiddle_height [[$twiddle getMaster] getHeight]
set replica_bottom [expr {($core_bottom + $core_top - $replica_height) / 2}]
set highest [expr {$north_bottom - $gap - $twiddle_height - $channel - $replica_height}]
if {$replica_bottom > $highest} {
    set replica_bottom $highest
}
set replica_bottom [expr {$replica_bottom - $replica_bottom % 10}]
place_at $replica $core_left $replica_bottom MX
place_at $twiddle $core_left [expr {$replica_bottom + $replica_height + $channel}] R0
