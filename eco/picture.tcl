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
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture: no cell $name"
    }
    gui::highlight_inst $name 0
}

set whole [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $whole -width 2000 $::env(ROS_PICTURE_OUT)

exit
