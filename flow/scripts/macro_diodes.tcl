# -----------------------------------------------------------------------------
# macro_diodes.tcl  Diodes at the SRAM inputs and at the gates the SRAMs drive
# -----------------------------------------------------------------------------

# The router's antenna check reads a macro pin from its LEF, so it misses the
# metal and gates inside the SRAM. Measured on the merged GDS, with a diode
# or driver counted only from the metal that joins it, an SRAM input net can
# then break the kit's cumulative metal ratio (Ant.b, 200) where the
# LEF-based check passes it, and so can a gate that an SRAM output drives.
# Each SRAM signal input therefore gets an sg13g2_antennanp just outside the
# halo, at the pin's place on the macro edge, and each standard cell that an
# SRAM output drives gets one beside it, so that the wire that joins a diode
# to its net can be short and low.
#
# The procedure adds only the diodes that are missing: a pin whose net
# already has a diode within 20 um of that place, or a gate whose net has one
# within 15 um of the gate's outline, gets none.
# It can therefore run again after an ECO has inserted buffers or moved an
# SRAM clock pin to another net. The caller legalizes the new cells and
# routes their nets.

proc ros_diode_near {net x1 y1 x2 y2 reach} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
        set box [$inst getBBox]
        set dx [expr {max(0, $x1 - [$box xMax], [$box xMin] - $x2)}]
        set dy [expr {max(0, $y1 - [$box yMax], [$box yMin] - $y2)}]
        if {$dx + $dy <= $reach} {
            return 1
        }
    }
    return 0
}

set ::ros_diode_pin_reach  20
set ::ros_diode_gate_reach 15

proc ros_diode_name {block prefix index_var} {
    upvar $index_var index
    while {[$block findInst ${prefix}_diode_$index] ne "NULL"} {
        incr index
    }
    return ${prefix}_diode_$index
}

proc ros_macro_diodes {prefix} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        error "macro_diodes: no sg13g2_antennanp in the libraries"
    }
    set step       [expr {round(($::env(ROS_MACRO_HALO) + 3) * $dbu)}]
    set pin_reach  [expr {round($::ros_diode_pin_reach * $dbu)}]
    set gate_reach [expr {round($::ros_diode_gate_reach * $dbu)}]

    set index 0
    set inputs 0
    set gates 0
    set kept 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set io [$mterm getIoType]

            if {$io eq "INPUT"} {
                # Just outside the halo, on the macro edge nearest the pin
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set edges [list [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $step}] $y] \
                                [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $step}] $y] \
                                [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $step}]] \
                                [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $step}]]]
                lassign [lindex [lsort -integer -index 0 $edges] 0] - x y
                if {[ros_diode_near $net $x $y $x $y $pin_reach]} {
                    incr kept
                    continue
                }
                set diode [odb::dbInst_create $block $master [ros_diode_name $block $prefix index]]
                [$diode findITerm A] connect $net
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                incr inputs
            } elseif {$io eq "OUTPUT"} {
                foreach sink [$net getITerms] {
                    if {$sink eq $iterm || [$sink isOutputSignal]} continue
                    set load [$sink getInst]
                    set type [[$load getMaster] getType]
                    if {[[$load getMaster] isBlock] || $type eq "CORE_ANTENNACELL"} continue
                    set box [$load getBBox]
                    if {[ros_diode_near $net [$box xMin] [$box yMin] [$box xMax] [$box yMax] $gate_reach]} {
                        incr kept
                        continue
                    }
                    set x [$box xMax]
                    set y [$box yMin]
                    set diode [odb::dbInst_create $block $master [ros_diode_name $block $prefix index]]
                    [$diode findITerm A] connect $net
                    $diode setLocation $x $y
                    $diode setPlacementStatus PLACED
                    incr gates
                }
            }
        }
    }
    puts "macro_diodes: $inputs diodes at SRAM inputs, $gates beside gates that SRAMs drive, $kept places already had one"
    return [expr {$inputs + $gates}]
}
