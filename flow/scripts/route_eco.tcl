# -----------------------------------------------------------------------------
# route_eco.tcl  Repair and antenna round on the routed design
# -----------------------------------------------------------------------------

# Extracted wires are lighter than the global-route estimate, so the SRAM
# data and address inputs lose about 0.2 ns of hold after routing. The
# round repairs slew, load, setup and hold on the extracted parasitics at
# each corner's sign-off RC and routes the changed nets.
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics from route_extract.tcl
set_propagated_clock [all_clocks]
ros_read_corner_spef $::env(OBJECTS_DIR)/5_2_route.spef
report_worst_slack -max
report_worst_slack -min

# Places before the round
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair and legalization
remove_fillers
global_route -start_incremental

set violators $::env(RESULTS_DIR)/route_violators.rpt
report_check_types -max_slew -max_capacitance -violators > $violators
source $::env(ROS_ROOT)/flow/scripts/mend.tcl
ros_mend $violators route_mend

repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
source $::env(ROS_ROOT)/flow/scripts/macro_diodes.tcl
ros_macro_diodes route_eco
detailed_placement
check_placement -verbose

# Nets of new, resized or moved cells, and nets that still break an antenna rule, are
# routed again from scratch.
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
set report [open $::env(REPORTS_DIR)/eco_antennas.log]
foreach line [split [read $report] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
        dict set nets $name [$block findNet $name]
    }
}
close $report

# The trunks carry a non-default rule, and the router's repair around the
# changed cells can leave them open without an error: in the first release
# 3.0 run clknet_clk_core_trunk_1 and clknet_clk_ddc_trunk_0 came out of
# this round in two pieces each, which sign-off's parasitics check found.
# They are routed again whole, as in the ECO rounds.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set nets [$net getName] $net
    }
}
puts "route_eco: [dict size $nets] nets routed again"
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1

# Antenna rounds as after the first routing
set round 0
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
    incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
global_connect
