# -----------------------------------------------------------------------------
# eco.tcl  Timing and electrical repair on the routed design
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# =============================================================================
# Design and parasitics
# =============================================================================

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROS_ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Sign-off's own extraction, one file for each corner in CORNERS order, so
# that the slow corner carries maximum RC and the fast corner minimum RC.
foreach corner $::env(CORNERS) spef $::env(ROS_ECO_SPEF) {
    read_spef -corner $corner $spef
}

# The flow SDC again with the tree built, as after the clock tree stage, so
# that the port budgets count from the extracted register arrivals.
set ::clock_tree_built 1
source $::env(ROS_FLOW_SDC)
set_propagated_clock [all_clocks]

proc eco_figures {label} {
    puts "eco: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

eco_figures "before repair"

# =============================================================================
# Snapshot
# =============================================================================

set block [ord::get_db_block]

proc inst_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc net_pins {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

set before_insts {}
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [inst_state $inst]
}
set before_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}

# =============================================================================
# Repair
# =============================================================================

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Slew and load misses on extracted wires
# repair_design judges a net by its own estimate, which has no value for the
# routed nets here, so each net that breaks a limit on the extracted wires is
# mended first. A cell is sized up where the approved list has a stronger
# drive, and otherwise gets a buffer next to it.
set dbu       [$block getDbUnitsPerMicron]
set halo      $::env(ROS_MACRO_HALO)
set approved  [split [string trim [exec cat $::env(ROS_WORK)/cells/approved.txt]] \n]
set violators $::env(RESULTS_DIR)/eco_violators.rpt
report_check_types -max_slew -max_capacitance -violators > $violators

# Sign-off's own violator lists join this session's, because a macro pin's
# load limit is read differently here and some of its misses don't show.
if {[info exists ::env(ROS_ECO_REPORTS)]} {
    foreach report [lsort [glob -nocomplain $::env(ROS_ECO_REPORTS)/*/*/max_slew.rpt $::env(ROS_ECO_REPORTS)/*/*/max_capacitance.rpt]] {
        exec cat $report >> $violators
    }
}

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
        puts "eco: $pin_name not found"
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
        puts "eco: $pin_name sized up, [$inst getName] $master to $stronger"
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
    set buffer [odb::dbInst_create $block $buffer_master $::env(FLOW_VARIANT)_buffer_$index]
    set output [odb::dbNet_create $block $::env(FLOW_VARIANT)_net_$index]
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
    puts "eco: $pin_name buffered by $::env(FLOW_VARIANT)_buffer_$index at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    incr index
}
puts "eco: [dict size $repaired] nets mended on extracted wires"

repair_design -slew_margin 10 -cap_margin 10 -verbose
eco_figures "after design repair"

repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.03 -verbose
eco_figures "after timing repair"

# =============================================================================
# Legalization of changed cells
# =============================================================================

proc changed_insts {block before} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [inst_state $inst]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Unchanged cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [inst_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# =============================================================================
# Routing of touched nets
# =============================================================================

# Nets on new, resized or moved cells, new nets, and nets that gained or lost
# pins lose their wires and are routed again.
set touched {}
foreach inst [changed_insts $block $before_insts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] != [net_pins $net]} {
        dict set touched $name $net
    }
}
puts "eco: [llength [changed_insts $block $before_insts]] cells changed, [dict size $touched] nets routed again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
detailed_route {*}$route_args

# Antennas
set round 0
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# =============================================================================
# Fill and results
# =============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
