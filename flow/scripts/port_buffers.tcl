# -----------------------------------------------------------------------------
# port_buffers.tcl  Input port buffers beside their pins
# -----------------------------------------------------------------------------

# Global placement pulls an input port's buffer to its loads. On the 7.5 ns
# trial at global route that left the test_mode buffer 1,354 um from its pin
# with a 1.15 ns slew at its input, over the 1.0 ns limit, while every other
# input buffer lay within 741 um and read at most 0.17 ns. Repair cannot
# mend a net that a port drives, so a buffer farther than
# ROS_PORT_BUFFER_SPAN from its pin is moved beside it, and repair then sizes
# or splits the buffer's own net. Clock ports keep their trunk.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set span  [expr {round($::env(ROS_PORT_BUFFER_SPAN) * $dbu)}]
set core  [$block getCoreArea]
set moved 0

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[string match clk_* [$bterm getName]]} {
        continue
    }

    # The port's one buffer
    set buffers {}
    foreach iterm [$net getITerms] {
        set lib_cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
        if {$lib_cell ne "" && [[lindex $lib_cell 0] is_buffer]} {
            lappend buffers [$iterm getInst]
        }
    }
    if {[llength $buffers] != 1} {
        continue
    }
    set buffer [lindex $buffers 0]

    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} {
        error "port_buffers: [$bterm getName] has no placed pin"
    }
    set box [$buffer getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance <= $span} {
        continue
    }

    # Nearest point of the core, legalized by detailed placement
    set master [$buffer getMaster]
    set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "port_buffers: %s moved %.0f um to its pin %s" [$buffer getName] [expr {$distance / double($dbu)}] \
        [$bterm getName]]
    incr moved
}
puts "port_buffers: $moved input buffers moved"
