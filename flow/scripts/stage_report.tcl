# -----------------------------------------------------------------------------
# stage_report.tcl  Stage figures, worst paths and macro read paths
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set stage  $::env(ROS_STAGE)
set design [dict get {place 3_place cts 4_cts grt 5_1_grt route 5_route final 6_final} $stage]
load_design $design.odb $design.sdc
set prefix $::env(REPORTS_DIR)/ros_$stage

# =============================================================================
# Parasitics
# =============================================================================

if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}
switch $stage {
    place - cts {
        estimate_parasitics -placement
    }
    grt {
        estimate_parasitics -global_routing
    }
    default {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(OBJECTS_DIR)/ros_$stage.spef
        ros_read_corner_spef $::env(OBJECTS_DIR)/ros_$stage.spef
    }
}

# =============================================================================
# Worst paths
# =============================================================================

set fields {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
report_checks -path_delay max -scenes slow -group_path_count 1 {*}$fields > ${prefix}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 1 {*}$fields > ${prefix}_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > ${prefix}_setup_end.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > ${prefix}_hold_end.rpt

# =============================================================================
# Macro read paths
# =============================================================================

# One worst path from each read port to its capture register, with the clock
# lead of the macro over those registers.
if {$stage ne "place"} {
    set block [ord::get_db_block]
    set summary [open ${prefix}_macro_reads.txt w]
    puts $summary [format "%-34s %-4s %9s %9s %9s %7s" macro port slack_ns clock_ns capture lead]
    file delete ${prefix}_macro_reads.rpt
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName]
        }
    }
    foreach macro [lsort $macros] {
        set inst [$block findInst $macro]
        foreach port {A B} {
            set outputs [get_pins -quiet $macro/${port}_DOUT*]
            if {![llength $outputs] || [$inst findITerm ${port}_CLK] eq "NULL"} continue
            report_checks -from $outputs -path_delay max -scenes slow {*}$fields >> ${prefix}_macro_reads.rpt
            set worst [get_property [lindex [find_timing_paths -from $outputs -path_delay max -scenes slow] 0] slack]
            # Names first: an arrival query can free the path ends
            set registers {}
            foreach end [find_timing_paths -from $outputs -path_delay max -scenes slow \
                             -group_path_count 200 -endpoint_path_count 1] {
                lappend registers [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
            }
            set clocks {}
            foreach register $registers {
                set clock_pin [get_pins -quiet $register/CLK]
                if {[llength $clock_pin]} {
                    lappend clocks [get_property $clock_pin arrival_max_rise]
                }
            }
            set capture [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks]}]
            set clock [get_property [get_pins $macro/${port}_CLK] arrival_max_rise]
            puts $summary [format "%-34s %-4s %9.3f %9.3f %9.3f %7.3f" $macro $port \
                $worst $clock $capture [expr {$capture - $clock}]]
        }
    }
    close $summary
}

# =============================================================================
# Port registers
# =============================================================================

# Registers on the stream ports against their clock's mean register arrival
# (slow corner), where the port budgets count from.
if {$stage ne "place"} {
    set table [open ${prefix}_port_registers.txt w]
    puts $table [format "%-10s %-9s %9s %9s %9s %9s" ports clock registers mean_ns low_ns high_ns]
    foreach {clock group} {clk_ddc {smp_valid smp_data[*]} clk_ddc smp_ready
                           clk_core res_ready clk_core {res_valid res_data[*] res_last}} {
        set times {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend times [get_property $pin arrival_max_rise]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

        set ports [get_ports $group]
        if {[get_property [lindex $ports 0] direction] eq "input"} {
            set ends [find_timing_paths -from $ports -path_delay max -group_path_count 500 -endpoint_path_count 1]
            set side endpoint
        } else {
            set ends [find_timing_paths -to $ports -path_delay max -group_path_count 500 -endpoint_path_count 1]
            set side startpoint
        }
        set registers {}
        foreach end $ends {
            lappend registers [get_full_name [get_cells -of_objects [get_property $end $side]]]
        }
        set offsets {}
        foreach register [lsort -unique $registers] {
            set clock_pin [get_pins -quiet $register/CLK]
            if {[llength $clock_pin]} {
                lappend offsets [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
            }
        }
        puts $table [format "%-10s %-9s %9d %9.3f %9.3f %9.3f" [lindex $group 0] $clock [llength $offsets] $mean \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    close $table
}

# =============================================================================
# Figures
# =============================================================================

proc slack {scene side} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e9}]
}

proc tns {scene} {
    return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max] * 1e9}]
}

# Cell area counts logic, buffers and diodes, not fill or macros
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

# Overflow from the global router's last report, violations from the router's
set overflow -
if {$stage eq "grt"} {
    set log [open $::env(LOG_DIR)/5_1_grt.log]
    foreach line [split [read $log] \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> - - total]} {
            set overflow $total
        }
    }
    close $log
}
set violations -
if {$stage in {route final}} {
    set violations 0
    set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
    foreach line [split [read $drc] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $drc
}

set figures [open ${prefix}_figures.txt w]
puts $figures [format "%-6s %8.3f %10.2f %8.3f %8.3f %8.3f %8s %6s %6.1f %10.0f %7d" $stage \
    [slack slow max] [tns slow] [slack fast max] [slack slow min] [slack fast min] \
    $overflow $violations [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $cells]
close $figures
puts "stage_report: [string trim [exec cat ${prefix}_figures.txt]]"
