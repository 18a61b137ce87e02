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
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# SRAM clock taps off their planned lead
if {[info exists ::env(ROS_ECO_LEADS)] && $::env(ROS_ECO_LEADS) ne ""} {
    source $::env(ROS_ROOT)/flow/scripts/retap.tcl
    ros_retap $::env(ROS_ECO_LEADS) $::env(ROS_MACRO_CLOCK_LEAD) $::env(ROS_RETAP_TOLERANCE) $::env(ROS_RETAP_REACH)
}

# Slew and load misses on extracted wires
set violators $::env(RESULTS_DIR)/eco_violators.rpt
report_check_types -max_slew -max_capacitance -violators > $violators

# Sign-off's own violator lists join this session's, because a macro pin's
# load limit is read differently here and some of its misses don't show.
if {[info exists ::env(ROS_ECO_REPORTS)]} {
    foreach report [lsort [glob -nocomplain $::env(ROS_ECO_REPORTS)/*/*/max_slew.rpt $::env(ROS_ECO_REPORTS)/*/*/max_capacitance.rpt]] {
        exec cat $report >> $violators
    }
}
source $::env(ROS_ROOT)/flow/scripts/mend.tcl
ros_mend $violators $::env(FLOW_VARIANT)

# No general repair_design follows the mending. It counts antenna diodes as
# fanout, where sign-off does not, and in the first release 2.0 run its
# buffers on three such nets took setup from +0.315 ns to -0.131 ns once
# routed, and -0.419 ns a round later.
eco_figures "after mending"

# The hold margin matches the flow's own repairs. At 0.03 ns it lay under
# the stage's kept margin of 0.031 ns, and in the first 3.1 release run
# three rounds left sign-off's hold slack at 0.0309 ns with nothing to do.
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
eco_figures "after timing repair"

# Diodes where a buffer now drives an SRAM input or is driven by an SRAM
# output, or where an SRAM clock pin moved to another tree net
source $::env(ROS_ROOT)/flow/scripts/macro_diodes.tcl
ros_macro_diodes $::env(FLOW_VARIANT)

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
# The trunks carry a non-default rule, and the router's repair around a
# changed cell can break them apart (DRT-0206 on clknet_clk_core_trunk_1
# in a trial round), so they are routed again whole.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set touched [$net getName] $net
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
