# -----------------------------------------------------------------------------
# mend.tcl  Slew and load repair from a violator list
# -----------------------------------------------------------------------------

# repair_design judges a net by its own estimate, which has no value for
# routed nets, so each net that breaks a limit on the extracted wires is
# mended from the violator list instead. A cell is sized up where the
# approved list has a stronger drive, and otherwise gets a buffer next to it.
# New cells and nets take the prefix in their names.
proc ros_mend {violators prefix} {
    set block    [ord::get_db_block]
    set dbu      [$block getDbUnitsPerMicron]
    set halo     $::env(ROS_MACRO_HALO)
    set approved [split [string trim [exec cat $::env(ROS_WORK)/cells/approved.txt]] \n]

    set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
    set index 0
    set repaired {}
    foreach line [split [exec cat $violators] \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\[ \\\[ \] \\\]} $pin_name]]
        }
        if {$iterm eq "NULL"} {
            puts "$prefix: $pin_name not found"
            continue
        }
        if {[set net [$iterm getNet]] eq "NULL"} continue
        if {[dict exists $repaired [$net getName]]} continue
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} continue
        dict set repaired [$net getName] 1
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]

        set stronger {}
        if {[regexp {^(.*)_(\d+)$} $master -> base drive]} {
            foreach cell $approved {
                if {[regexp "^${base}_(\\d+)\$" $cell -> size] && $size > $drive && $size <= 2 * $drive} {
                    set stronger $cell
                }
            }
        }
        if {$stronger ne "" && ![[$inst getMaster] isBlock]} {
            puts "$prefix: $pin_name sized up, [$inst getName] $master to $stronger"
            $inst swapMaster [[ord::get_db] findMaster $stronger]
            continue
        }

        # Buffer beside the driver. A macro pin gets it just outside the halo, on
        # the macro edge nearest the pin, so that the capture register keeps its
        # place and the buffer drives the wire to it.
        set box [$driver getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[[$inst getMaster] isBlock]} {
            set outline [$inst getBBox]
            set step [expr {round(($halo + 3) * $dbu)}]
            set edges [list [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $step}] $y] \
                            [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $step}] $y] \
                            [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $step}]] \
                            [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $step}]]]
            lassign [lindex [lsort -integer -index 0 $edges] 0] - x y
        }
        set buffer [odb::dbInst_create $block $buffer_master ${prefix}_buffer_$index]
        set output [odb::dbNet_create $block ${prefix}_net_$index]
        foreach load [$net getITerms] {
            if {$load ne $driver} {
                $load disconnect
                $load connect $output
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "$prefix: $pin_name buffered by ${prefix}_buffer_$index at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
        incr index
    }
    puts "$prefix: [dict size $repaired] nets mended on extracted wires"
    return [dict size $repaired]
}
