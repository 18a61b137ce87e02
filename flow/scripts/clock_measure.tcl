# -----------------------------------------------------------------------------
# clock_measure.tcl  Clock tree levels, insertion and cell counts
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set stage  $::env(ROS_STAGE)
set design [dict get {cts 4_cts grt 5_1_grt route 5_route final 6_final} $stage]
load_design $design.odb $design.sdc
set_propagated_clock [all_clocks]
if {$stage eq "cts"} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# The timer crashes on a pin's arrival until a timing report has built its
# graph, so one is run first.
report_worst_slack -max

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/ros_${stage}_clock.txt w]

proc is_kind {inst property} {
    foreach cell [get_lib_cells -quiet */[[$inst getMaster] getName]] {
        if {[get_property $cell $property]} {
            return 1
        }
    }
    return 0
}

# Output of a clock gate, a net that the flow marks as a clock
proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return {}
}

# =============================================================================
# Walk from each clock port
# =============================================================================

puts $report [format "%-9s %-8s %6s %7s %7s %9s %9s %9s %9s" clock sinks count lvl_min lvl_max ins_min ins_mean ins_max spread]
set cells_by_clock {}
set slews_by_clock {}
foreach clock {clk_core clk_ddc} {
    set queue [list [list [$block findNet $clock] 0]]
    set sinks [dict create register {} macro {}]
    set cells [dict create]
    set dummies 0
    set gates 0
    set widest {0 -}
    set steepest {0 -}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm getIoType}] INPUT]]
        if {$loads > [lindex $widest 0]} {
            set widest [list $loads [$net getName]]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set name [$inst getName]/[[$iterm getMTerm] getName]
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
            set pin [get_pins $name]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > [lindex $steepest 0]} {
                set steepest [list $slew $name]
            }
            if {[[$inst getMaster] isBlock]} {
                dict lappend sinks macro [list $name $depth]
            } elseif {[is_kind $inst is_buffer] || [is_kind $inst is_inverter]} {
                dict incr cells [[$inst getMaster] getName]
                set out_net NULL
                foreach pin [$inst getITerms] {
                    if {[$pin getIoType] eq "OUTPUT"} {
                        set out_net [$pin getNet]
                    }
                }
                if {$out_net eq "NULL" || [llength [$out_net getITerms]] < 2} {
                    incr dummies
                } else {
                    lappend queue [list $out_net [expr {$depth + 1}]]
                }
            } elseif {[llength [clock_output $inst]]} {
                incr gates
                lappend queue [list [[clock_output $inst] getNet] [expr {$depth + 1}]]
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                dict lappend sinks register [list $name $depth]
            }
        }
    }

    foreach kind {register macro} {
        set entries [dict get $sinks $kind]
        if {![llength $entries]} continue
        set levels {}
        set times {}
        foreach entry $entries {
            lassign $entry pin depth
            lappend levels $depth
            lappend times [get_property [get_pins $pin] arrival_max_rise]
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $report [format "%-9s %-8s %6d %7d %7d %9.3f %9.3f %9.3f %9.3f" $clock $kind [llength $entries] \
            [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $low $mean $high [expr {$high - $low}]]
    }
    lappend cells_by_clock $clock $cells $gates $dummies

    set slews {}
    foreach entry [dict get $sinks register] {
        set pin [get_pins [lindex $entry 0]]
        lappend slews [list [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] \
                            [lindex $entry 0]]
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    set over 0
    foreach entry $slews {
        if {[lindex $entry 0] > 0.2} {
            incr over
        }
    }
    lappend slews_by_clock $clock [lindex $slews 0] $over $widest $steepest
}

# =============================================================================
# Trunk on its own layer
# =============================================================================

# The flow estimates every clock net with one wire RC. The trunk is also
# timed on its own layer at the non-default width, and the change in arrival
# at each root buffer is applied to that clock's insertion.
if {$stage eq "cts"} {
    source $::env(ROS_ROOT)/flow/scripts/clock_tree.tcl
    ros_clock_setup
    set roots {}
    foreach clock {clk_core clk_ddc} {
        set root [get_pins -quiet clkbuf_${clock}_root/A]
        if {[llength $root]} {
            dict set roots $clock [get_property $root arrival_max_rise]
        }
    }
    lassign [ros_clock_trunk_rc] res cap
    foreach corner [sta::scenes] {
        set_wire_rc -clock -corner $corner -resistance $res -capacitance $cap
        set_wire_rc -signal -corner $corner -resistance $res -capacitance $cap
    }
    estimate_parasitics -placement
    puts $report ""
    puts $report [format "%-9s %12s %12s %12s" clock root_flow_ns root_layer_ns change_ns]
    foreach clock [dict keys $roots] {
        set layer [get_property [get_pins clkbuf_${clock}_root/A] arrival_max_rise]
        puts $report [format "%-9s %12.3f %12.3f %12.3f" $clock [dict get $roots $clock] $layer \
            [expr {$layer - [dict get $roots $clock]}]]
    }
}

# =============================================================================
# Tree cells
# =============================================================================

puts $report ""
puts $report [format "%-9s %-18s %6s" clock cell count]
foreach {clock cells gates dummies} $cells_by_clock {
    set total 0
    foreach master [lsort [dict keys $cells]] {
        puts $report [format "%-9s %-18s %6d" $clock $master [dict get $cells $master]]
        incr total [dict get $cells $master]
    }
    puts $report [format "%-9s %-18s %6d" $clock "buffers, inverters" $total]
    puts $report [format "%-9s %-18s %6d" $clock "clock gates" $gates]
    puts $report [format "%-9s %-18s %6d" $clock "dummy loads" $dummies]
}

# =============================================================================
# Register clock slew and tree fanout
# =============================================================================

# Worst slew at a register clock pin over the loaded corners, the number of
# those pins over 0.2 ns, the tree net with the most loads, and the worst
# slew at any input pin of the tree
puts $report ""
puts $report [format "%-9s %7s %8s %6s %-28s %s" clock slew_ns over_0.2 loads net pin]
foreach {clock worst over widest steepest} $slews_by_clock {
    puts $report [format "%-9s %7.3f %8d %6d %-28s %s" $clock [lindex $worst 0] $over {*}$widest [lindex $worst 1]]
    puts $report [format "%-9s %7.3f %8s %6s %-28s %s" $clock [lindex $steepest 0] - - "tree pin" [lindex $steepest 1]]
}

# =============================================================================
# Trunk layers
# =============================================================================

# Nets with the trunk's non-default rule, and the layers of their global
# routes where there are any
puts $report ""
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set layers {}
    foreach guide [$net getGuides] {
        dict incr layers [[$guide getLayer] getName]
    }
    puts $report [format "trunk %-24s rule %-16s guides %s" [$net getName] [[$net getNonDefaultRule] getName] \
        [expr {[dict size $layers] ? $layers : "none"}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/ros_${stage}_clock.txt]
