# -----------------------------------------------------------------------------
# picture.tcl  Layout of the ECO database, new cells highlighted
# -----------------------------------------------------------------------------

read_db $::env(ROS_PICTURE_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# New cells
set names [split [string trim [exec cat $::env(ROS_PICTURE_CELLS)]] \n]
set x0 [$die xMax]
set y0 [$die yMax]
set x1 0
set y1 0
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture: no cell $name"
    }
    gui::highlight_inst $name 0
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}

set whole [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $whole -width 2000 $::env(ROS_PICTURE_OUT)

# Close-up of the region that holds them
set margin [expr {20 * $dbu}]
set close [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
                [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
save_image -area $close -width 2000 [regsub {\.png$} $::env(ROS_PICTURE_OUT) _close.png]
exit
