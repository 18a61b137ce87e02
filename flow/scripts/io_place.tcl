# -----------------------------------------------------------------------------
# io_place.tcl  Pin regions by edge, from the placed macros
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set halo  $::env(ROS_MACRO_HALO)

proc box_um {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

# West: sample stream, clocks and resets, in the channel between the replica
# memory and the twiddle table
lassign [box_um u_replica.u_sram] - - - replica_top
lassign [box_um u_twiddle.u_sram] - twiddle_bottom - -
set west [port_names {smp_* clk_* rst_*}]
set_io_pin_constraint -pin_names $west -region [format "left:%.2f-%.2f" $replica_top $twiddle_bottom]

# East: result stream, at mid-height between the trip buffers
lassign [box_um u_egress.u_trip_second.u_sram] - - - second_top
lassign [box_um u_egress.u_trip_first.u_sram] - first_bottom - -
set middle [expr {($second_top + $first_bottom) / 2}]
set east [port_names {res_*}]
set_io_pin_constraint -pin_names $east -region [format "right:%.2f-%.2f" \
    [expr {max($second_top + $halo, $middle - 100)}] [expr {min($first_bottom - $halo, $middle + 100)}]]

# South: scan and test pins, west of bank D0 and its halo
lassign [box_um u_engine_d.u_bank0.u_sram] d0_left - - -
set south [port_names {scan_* test_mode}]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" \
    [expr {[$die xMin] / double($dbu) + 20}] [expr {$d0_left - $halo}]]

puts "io_place: [llength $west] west, [llength $east] east, [llength $south] south pins"
