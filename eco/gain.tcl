# -----------------------------------------------------------------------------
# gain.tcl  ECO 1 on the signed database: profile gain cones
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# =============================================================================
# Design
# =============================================================================

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROS_GAIN_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(ROS_FLOW_SDC)
set_propagated_clock [all_clocks]

set ::block   [ord::get_db_block]
set ::db      [ord::get_db]
set ::dbu     [$::block getDbUnitsPerMicron]
set ::prefix  eco1_
set ::fanout  8
set ::added   {}
set ::report  [open $::env(RESULTS_DIR)/gain_eco.txt w]
set approved  [split [string trim [exec cat $::env(ROS_WORK)/cells/approved.txt]] \n]

proc note {text} {
    puts "gain: $text"
    puts $::report $text
}

proc inst_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

proc input_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# =============================================================================
# Snapshot
# =============================================================================

set before_insts [dict create]
foreach inst [$::block getInsts] {
    dict set before_insts [$inst getName] [inst_state $inst]
}
set before_nets [dict create]
foreach net [$::block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}

# =============================================================================
# Fill out, release cells locked
# =============================================================================

# Fill comes out for the change and goes back after detailed routing under
# its own names, except where a new cell now stands. The router takes fill
# under existing wires for shorts, as with the release's own post-route
# fill. Every release cell is locked while cells are legalized, so that
# only new cells move into free sites. Locks change only outside the
# router's incremental window, which would otherwise take every locked cell
# for a moved one and route its nets again.
proc new_cell_name {name} {
    return [expr {![dict exists $::before_insts $name]}]
}

proc fill_out {} {
    set ::fillers {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::fill_masters} {
            lappend ::fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
                                    [$inst getOrient] [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
        }
    }
}

proc lock_release {} {
    set ::locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![new_cell_name [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
}

proc unlock_release {} {
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
    set ::locked {}
}

set ::before_insts $before_insts
set ::fill_masters $::env(FILL_CELLS)
fill_out
lock_release
note "fill cells taken out: [llength $::fillers]"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# =============================================================================
# Plan from the netlist difference
# =============================================================================

proc plan_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
            }
        }
        net {
            set net [$::block findNet $name]
        }
        pin {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                error "gain: no register $name in the database"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        port {
            set net [[$::block findBTerm $name] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "gain: $reference has no net in the database"
    }
    return $net
}

proc new_inst {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "gain: no master $master_name"
    }
    if {$master_name ni $::approved && ![string match sg13g2_tie* $master_name]} {
        error "gain: $master_name is not on the approved list"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::added $inst
    return $inst
}

proc ros_gain_cell {name master connections} {
    set inst [new_inst $name $master]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [plan_net $reference]
    }
}

# The scan twin of each new flip-flop, as the flow's swap gives it
proc ros_gain_register {name master} {
    set inst [new_inst $name [regsub {^sg13g2_df} $master sg13g2_sdf]]
    lappend ::registers $inst
}

proc ros_gain_output {name pin net_name} {
    if {[$::block findNet $net_name] ne "NULL"} {
        error "gain: net $net_name exists already"
    }
    set net [odb::dbNet_create $::block $net_name]
    [[$::block findInst $name] findITerm $pin] connect $net
}

proc ros_gain_peers {name peers} {
    dict set ::peers $name $peers
}

proc ros_gain_endpoint {name pin reference} {
    set iterm [[$::block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::released $old
    }
    $iterm connect [plan_net $reference]
}

proc ros_gain_port {name reference} {
    error "gain: the plan changes output port $name, which this stage does not do"
}

set ::approved $approved
set ::registers {}
set ::peers [dict create]
set ::released {}
source $::env(ROS_GAIN_PLAN)
note "plan: [llength $::added] cells added, [llength $::registers] of them flip-flops"

# =============================================================================
# Dead gates
# =============================================================================

# Drivers of the released nets that now drive nothing are removed, and so on
# back through their inputs. Flip-flops, macros and clock cells stay.
proc dead {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [input_loads $net] > 0} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

set removed {}
set ::holes {}
set pending $::released
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net isSpecial] || [input_loads $net] > 0} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![dead $inst]} continue
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        set box [$inst getBBox]
        lappend ::holes [list [$box xMin] [$box xMax] [$box yMin] [$inst getOrient]]
        foreach pin [$inst getITerms] {
            set output [$pin getNet]
            if {[$pin isOutputSignal] && $output ne "NULL"} {
                $pin disconnect
                foreach diode [$output getITerms] {
                    set cell [$diode getInst]
                    lappend removed [list [$cell getName] [[$cell getMaster] getName]]
                    set box [$cell getBBox]
                    lappend ::holes [list [$box xMin] [$box xMax] [$box yMin] [$cell getOrient]]
                    odb::dbInst_destroy $cell
                }
                if {[llength [$output getBTerms]] == 0} {
                    odb::dbNet_destroy $output
                }
            }
        }
        odb::dbInst_destroy $inst
        lappend pending {*}$inputs
        break
    }
}
foreach cell $removed {
    note "removed [lindex $cell 0] [lindex $cell 1]"
}
note "dead gates removed: [llength $removed]"

# =============================================================================
# Rough places
# =============================================================================

# A new cell starts at the mean of the placed cells on its nets (large nets
# aside), repeated so that chains of new cells settle between their ends.
proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [$peer isPlaced]} {
                lappend points [center $peer]
            }
        }
    }
    return $points
}

foreach pass {1 2 3 4 5 6} {
    foreach inst $::added {
        set points [neighbours $inst]
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $::added {
    if {![$inst isPlaced]} {
        error "gain: [$inst getName] has no placed neighbour"
    }
}

# =============================================================================
# Loads within the fanout limit
# =============================================================================

# A new input on a net that already has its limit of loads takes the
# nearest net of the same buffer tree with room. Failing that, a buffer
# takes over the nearest old load together with the new one.
set ::split 0
proc tree_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
                set output [[[$iterm getInst] findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

proc attach {iterm net} {
    set here [center [$iterm getInst]]
    if {[input_loads $net] <= $::fanout} {
        return
    }
    $iterm disconnect
    set best ""
    foreach candidate [tree_nets $net] {
        if {[input_loads $candidate] >= $::fanout} continue
        set driver ""
        foreach other [$candidate getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} continue
        set gap [distance $here [center $driver]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $candidate]
        }
    }
    if {$best ne "" && [lindex $best 0] < 100 * $::dbu} {
        $iterm connect [lindex $best 1]
        return
    }
    set nearest ""
    foreach other [$net getITerms] {
        if {![$other isInputSignal]} continue
        set gap [distance $here [center [$other getInst]]]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} {
            set nearest [list $gap $other]
        }
    }
    set moved [lindex $nearest 1]
    set buffer [new_inst ${::prefix}split$::split sg13g2_buf_2]
    set output [odb::dbNet_create $::block ${::prefix}split_net$::split]
    incr ::split
    $moved disconnect
    $moved connect $output
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set there [center [$moved getInst]]
    $buffer setLocation [expr {([lindex $here 0] + [lindex $there 0]) / 2}] [expr {([lindex $here 1] + [lindex $there 1]) / 2}]
    $buffer setPlacementStatus PLACED
    note "fanout: [$net getName] split at [[$moved getInst] getName]/[[$moved getMTerm] getName]"
}

foreach inst $::added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            attach $iterm [$iterm getNet]
        }
    }
}

# Clock, reset and scan enable of a new flip-flop come from the nearest
# release flip-flop on the same clock and reset whose net has room.
proc peer_net {inst pin peers} {
    set here [center $inst]
    set best ""
    foreach name $peers {
        set peer [$::block findInst $name]
        if {$peer eq "NULL" || [$peer findITerm $pin] eq "NULL"} continue
        set net [[$peer findITerm $pin] getNet]
        if {$net eq "NULL" || [input_loads $net] >= $::fanout} continue
        set gap [distance $here [center $peer]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $net $name]
        }
    }
    if {$best eq ""} {
        error "gain: no $pin net with room among the peers of [$inst getName]"
    }
    return [lrange $best 1 2]
}

foreach inst $::registers {
    set group [dict get $::peers [$inst getName]]
    foreach pin {CLK RESET_B SCE} {
        lassign [peer_net $inst $pin $group] net peer
        [$inst findITerm $pin] connect $net
        note "[$inst getName] $pin from [$net getName] (as $peer)"
    }
}

# =============================================================================
# Scan stitching
# =============================================================================

# Each new flip-flop goes into the chain just ahead of the nearest release
# flip-flop of its group, so the chain file gains it at that place.
set chains {}
foreach line [split [string trim [exec cat $::env(ROS_GAIN_CHAINS)]] \n] {
    lappend chains [list [lindex $line 0] [lindex [split $line] 1]]
}
foreach inst $::registers {
    set here [center $inst]
    set best ""
    foreach name [dict get $::peers [$inst getName]] {
        set peer [$::block findInst $name]
        if {$peer eq "NULL" || [$peer findITerm SCD] eq "NULL"} continue
        set gap [distance $here [center $peer]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $peer]
        }
    }
    set next [lindex $best 1]
    set scan_in [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $scan_in
    set index [lsearch -exact -index 1 $chains [$next getName]]
    if {$index < 0} {
        error "gain: [$next getName] is in no scan chain"
    }
    set chain [lindex $chains $index 0]
    set chains [linsert $chains $index [list $chain [$inst getName]]]
    note "scan: [$inst getName] ahead of [$next getName] in chain $chain"
}
set out [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach entry $chains {
    puts $out "[lindex $entry 0] [lindex $entry 1]"
}
close $out

# =============================================================================
# Legalization
# =============================================================================

detailed_placement

# The fill goes back where it fits, and the parts of a removed filler's
# span that no new cell covers get new fill, decap cells where four sites
# or more are free. The release cells are then unlocked.
proc fill_in {} {
    set fillers $::fillers
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[new_cell_name [$inst getName]] && [[$inst getMaster] getName] ni $::fill_masters} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set kept 0
    set dropped 0
    set gaps {}
    foreach entry $fillers {
        lassign $entry name master_name location orient status
        set master [$::db findMaster $master_name]
        set x0 [lindex $location 0]
        set y0 [lindex $location 1]
        set x1 [expr {$x0 + [$master getWidth]}]
        set y1 [expr {$y0 + [$master getHeight]}]
        set cuts {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
                lappend cuts [list $bx0 $bx1]
            }
        }
        if {[llength $cuts]} {
            incr dropped
            if {![new_cell_name $name]} {
                note "fill removed $name"
            }
            lappend gaps [list $x0 $x1 $y0 $orient $status $cuts]
            continue
        }
        set inst [odb::dbInst_create $::block $master $name]
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        $inst setPlacementStatus $status
        incr kept
    }

    # The places of removed gates are gaps too, or the well would notch
    # there (NW.b).
    set status [lindex [lindex $fillers 0] 4]
    foreach hole $::holes {
        lassign $hole x0 x1 y0 orient
        set cuts {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 <= $y0} {
                lappend cuts [list $bx0 $bx1]
            }
        }
        lappend gaps [list $x0 $x1 $y0 $orient $status $cuts]
    }

    # The parts of a removed filler's span that no new cell covers get
    # fill again, decap cells where four sites or more are free.
    set site [[[lindex [$::block getRows] 0] getSite] getWidth]
    set masters {}
    foreach name $::fill_masters {
        set master [$::db findMaster $name]
        lappend masters [list [expr {[$master getWidth] / $site}] $master]
    }
    set masters [lsort -integer -decreasing -index 0 $masters]
    set added 0
    foreach gap $gaps {
        lassign $gap x0 x1 y orient status cuts
        set free [list [list $x0 $x1]]
        foreach cut $cuts {
            lassign $cut c0 c1
            set next {}
            foreach span $free {
                lassign $span s0 s1
                if {$c1 <= $s0 || $c0 >= $s1} {
                    lappend next $span
                    continue
                }
                if {$c0 > $s0} {
                    lappend next [list $s0 $c0]
                }
                if {$c1 < $s1} {
                    lappend next [list $c1 $s1]
                }
            }
            set free $next
        }
        foreach span $free {
            lassign $span x end
            while {$x < $end} {
                set sites [expr {($end - $x) / $site}]
                set chosen ""
                foreach entry $masters {
                    if {[lindex $entry 0] <= $sites} {
                        set chosen [lindex $entry 1]
                        break
                    }
                }
                if {$chosen eq ""} {
                    break
                }
                set inst [odb::dbInst_create $::block $chosen ${::prefix}fill_$added]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus $status
                incr added
                set x [expr {$x + [$chosen getWidth]}]
            }
        }
    }
    note "fill: $kept fill cells put back, $dropped under new cells, $added new fill cells"
    check_placement -verbose
    global_connect
}

# =============================================================================
# Routing of touched nets
# =============================================================================

proc changed_insts {before} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [inst_state $inst]} {
            lappend changed $inst
        }
    }
    return $changed
}

set touched [dict create]
foreach inst [changed_insts $before_insts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] != [net_pins $net]} {
        dict set touched $name $net
    }
}
note "routing: [dict size $touched] nets routed again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_gain.rpt

unlock_release

# Supplies of the new cells are joined after routing, as in the release's
# own routed repair. With the supplies joined and the antennas repaired
# inside the incremental window, the router reported 19,879 violations on
# the release wires, against 597 without.
set route_args [list -output_drc $::env(REPORTS_DIR)/gain_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
                     -verbose 1]
detailed_route {*}$route_args

set round 0
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    incr round
    lock_release
    repair_antennas
    unlock_release
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/gain_antennas.log
fill_in

# =============================================================================
# Results
# =============================================================================

set added_total 0
foreach inst [$::block getInsts] {
    if {![dict exists $before_insts [$inst getName]]} {
        incr added_total
    }
}
note "cells: [llength $::added] logic cells added, $added_total instances new in all (fill and diodes included)"
close $::report

set out [open $::env(RESULTS_DIR)/gain_added.txt w]
foreach inst $::added {
    puts $out [$inst getName]
}
close $out

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
