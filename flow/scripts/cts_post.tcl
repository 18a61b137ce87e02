# -----------------------------------------------------------------------------
# cts_post.tcl  Macro clock taps, port budgets and timing repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lead  $::env(ROS_MACRO_CLOCK_LEAD)

estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rise_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

# =============================================================================
# Register tree of clk_core
# =============================================================================

# A tap may join a net that drives only buffers and clock gates, whose
# outputs are clock nets. Leaf nets keep no free load, and a tap hung on a
# tap's own net would close a loop.
proc tap_candidate {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set gate 0
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                set gate 1
            }
        }
        if {!$gate} {
            return 0
        }
    }
    return 1
}

# Nets of the ungated tree, found from the port through buffers only. A tap
# behind a clock gate would gate the macro, so those nets are never used.
set tree_nets {}
set queue [list [$block findNet clk_core]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        if {[tap_candidate $output]} {
            lappend tree_nets [list $output "[$inst getName]/X"]
        }
        lappend queue $output
    }
}
puts "cts_post: [llength $tree_nets] nets of the ungated clk_core tree can take a tap"

# Driver arrival (slow corner) and pin points of each tree net
set taps {}
foreach entry $tree_nets {
    lassign $entry net driver
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [pin_center $iterm]
    }
    lappend taps [list $net $driver [rise_arrival $driver] $points]
}

# =============================================================================
# Macro clock taps
# =============================================================================

# Each macro clock pin has its own tap buffer from the tree builder. A tap
# more than ROS_RETAP_TOLERANCE off the mean arrival at the capture
# registers of its port's read data, less the lead, moves to the tree net
# that brings it closest. A net far from the pin costs 0.5 ns a
# millimetre, so that the tap wire stays short and the net's other sinks
# keep their arrival.
# Registers within three gates of a read port's data outputs
proc capture_arrival {macro port} {
    set frontier {}
    foreach iterm [$macro getITerms] {
        if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    set registers {}
    set seen {}
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[$inst findITerm CLK] ne "NULL"} {
                    dict set registers [$inst getName] 1
                    continue
                }
                foreach output [$inst getITerms] {
                    set out [$output getNet]
                    if {[[$output getMTerm] getIoType] ne "OUTPUT" || $out eq "NULL"} continue
                    if {[dict exists $seen [$out getName]]} continue
                    dict set seen [$out getName] 1
                    lappend next $out
                }
            }
        }
        set frontier $next
    }
    if {![dict size $registers]} {
        error "cts_post: no capture register on [$macro getName]/${port}_DOUT"
    }
    set clocks {}
    foreach name [dict keys $registers] {
        lappend clocks [rise_arrival $name/CLK]
    }
    return [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks]}]
}

# Liberty's fanout limit binds the tree nets, so a tap goes only where the
# tree left a load free (ROS_CLOCK_SPARE).
proc tap_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            incr loads
        }
    }
    return $loads
}

proc best_tap {taps target point offset tried} {
    set best {}
    foreach tap $taps {
        lassign $tap net driver time points
        if {$driver in $tried} continue
        if {[tap_loads $net] >= $::env(ROS_CLOCK_FANOUT)} continue
        set distance inf
        foreach other $points {
            set distance [expr {min($distance, abs([lindex $other 0] - [lindex $point 0]) + abs([lindex $other 1] - [lindex $point 1]))}]
        }
        set distance [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        if {$distance > 800} continue
        set cost [expr {abs($time + $offset - $target) + 0.0005 * $distance}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $net $driver $time]
        }
    }
    return $best
}

set macro_taps {}
foreach entry $::ros_macro_clock_pins {
    lassign $entry macro_name pin_name
    set macro  [$block findInst $macro_name]
    set iterm  [$macro findITerm $pin_name]
    set port   [lindex [split $pin_name _] 0]
    set target [expr {[capture_arrival $macro $port] - $lead}]

    # The tap buffer from the tree builder, and the driver of its input
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set driver {}
    foreach other [[[$buffer findITerm A] getNet] getITerms] {
        if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
            set driver "[[$other getInst] getName]/[[$other getMTerm] getName]"
        }
    }
    if {![string match macro_clkbuf_* [$buffer getName]] || $driver eq ""} {
        error "cts_post: $macro_name/$pin_name has no tap from the tree builder"
    }
    lassign [[$buffer findITerm A] getAvgXY] - bx by
    lappend macro_taps [list $macro_name $pin_name $target [list $bx $by] $buffer $driver]
}
estimate_parasitics -placement

# A pin more than the tolerance off its target moves once, judged with the buffer
# and wire delay measured on the first net.
set moved 0
foreach tap $macro_taps {
    lassign $tap macro_name pin_name target point buffer driver
    set time [rise_arrival $macro_name/$pin_name]
    if {abs($time - $target) <= $::env(ROS_RETAP_TOLERANCE)} continue
    set best [best_tap $taps $target $point [expr {$time - [rise_arrival $driver]}] [list $driver]]
    if {![llength $best] || [lindex $best 0] >= abs($time - $target)} continue
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $best 1]
    incr moved
}
if {$moved} {
    estimate_parasitics -placement
}

puts "cts_post: macro clock pin                            capture   arrival   lead (ns, slow)"
foreach tap $macro_taps {
    lassign $tap macro_name pin_name target
    set capture [expr {$target + $lead}]
    set time    [rise_arrival $macro_name/$pin_name]
    puts [format "cts_post: %-40s %8.3f  %8.3f  %6.3f" $macro_name/$pin_name $capture $time [expr {$capture - $time}]]
}

# =============================================================================
# Port budgets
# =============================================================================

# The flow SDC is read again with the tree built, so that every port delay
# counts from the mean register arrival (a reference pin at each corner).
set ::clock_tree_built 1
source $::env(ROS_FLOW_SDC)

# =============================================================================
# Timing repair and legalization
# =============================================================================

report_worst_slack -max
report_worst_slack -min
source $::env(ROS_ROOT)/flow/scripts/chains.tcl
repair_timing_helper
if {[ros_remove_chains]} {
    repair_timing_helper
    ros_remove_chains
}

detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
