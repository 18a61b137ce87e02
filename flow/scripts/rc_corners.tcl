# -----------------------------------------------------------------------------
# rc_corners.tcl  Wire estimates at sign-off's RC for each corner
# -----------------------------------------------------------------------------

# Sign-off extracts once with the kit's rules and then times the slow corner
# with every capacitance 1.12 times that value and the fast corner with 0.88
# times. The platform's layer values are scaled alike, so that each stage
# that repairs judges slew, load and delay on the wires that sign-off will
# see. Cut resistances are the technology LEF's, which sign-off also uses,
# in place of the platform's values (a tenth of them).
source $::env(PLATFORM_DIR)/setRC.tcl

set ros_rc_scale [dict create slow 1.12 fast 0.88]
set ros_rc_lines [split [exec cat $::env(PLATFORM_DIR)/setRC.tcl] \n]

foreach name [sta::scenes] {
    if {![dict exists $ros_rc_scale $name]} {
        error "rc_corners: no RC scale for corner $name"
    }
    set scale [dict get $ros_rc_scale $name]

    # Layers and wire types
    foreach line $ros_rc_lines {
        if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
            set_layer_rc -corner $name -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
        } elseif {[regexp {^set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind res cap]} {
            set_wire_rc -corner $name $kind -resistance $res -capacitance [expr {$cap * $scale}]
        }
    }

    # Cuts, in kilohm per cut
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "CUT" || [$layer getResistance] <= 0} continue
        if {[$layer getName] eq "Cont"} continue
        set_layer_rc -corner $name -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
    }
}
puts "rc_corners: capacitance scaled by [dict values $ros_rc_scale] at [dict keys $ros_rc_scale]"

# Extracted parasitics at each corner
# The nominal SPEF is copied once for each corner with its capacitance unit
# scaled, which is how sign-off derives its maximum and minimum RC.
proc ros_read_corner_spef {spef} {
    set scales [dict create slow 1.12 fast 0.88]
    foreach corner [sta::scenes] {
        set scaled [file rootname $spef]_$corner.spef
        exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT [dict get $scales $corner] PF/" $spef > $scaled
        if {[catch {exec grep -c "^\\*C_UNIT [dict get $scales $corner] PF\$" $scaled}]} {
            error "ros_read_corner_spef: no '*C_UNIT 1 PF' line in $spef"
        }
        read_spef -corner $corner $scaled
    }
}
