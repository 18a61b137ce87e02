# -----------------------------------------------------------------------------
# pictures.tcl  Layout pictures of a saved stage
# -----------------------------------------------------------------------------

read_db $::env(ROS_PICTURE_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

switch $::env(ROS_PICTURE) {
    placed {
        gui::set_display_controls "Shape Types/Routing/*" visible false
    }
    congestion {
        # The map is drawn from the global router's own grid, which the
        # database does not keep, so the design is routed again here.
        source $::env(FASTROUTE_TCL)
        global_route -allow_congestion
        gui::set_display_controls "Shape Types/Routing/*" visible false
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        gui::set_heatmap Routing ShowLegend 0
        gui::set_heatmap Routing Alpha 110
    }
    routed {
        gui::set_display_controls "Instances/Physical/*" visible false
    }
    clocktree {
        # Clock wiring only, with the tree buffers in one colour and the
        # clock gates in another
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Nets/Clock" visible true
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE"} continue
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            if {[[$output getNet] getSigType] ne "CLOCK"} continue
            set group [expr {[string match *slgcp* [[$inst getMaster] getName]] ? 1 : 0}]
            gui::highlight_inst [$inst getName] $group
        }
    }
}

# Wide enough that every macro name fits inside its outline
save_image -area $area -width 2000 $::env(ROS_PICTURE_OUT)
exit
