# -----------------------------------------------------------------------------
# path_classes.tcl  Failing setup endpoints of clk_core by path class
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set stage  $::env(ROS_STAGE)
set design [dict get {place 3_place cts 4_cts grt 5_1_grt route 5_route final 6_final} $stage]
load_design $design.odb $design.sdc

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
# Classes
# =============================================================================

# A path from an SRAM output is a read, whatever it ends on. The rest go by
# the endpoint's unit.
proc path_class {start end} {
    if {![catch {get_cells -of_objects $start} cell] && [llength $cell] && \
            [string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        return sram_read
    }
    set name [get_full_name $end]
    if {[string match *u_multiply* $name]} {
        return multiplier
    }
    if {[string match u_estimator.estimate_* $name]} {
        return estimator
    }
    if {[string match u_egress.u_gate_output* $name]} {
        return output_gate
    }
    return other
}

set counts [dict create]
set paths [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
               -group_path_count 100000 -endpoint_path_count 1]
foreach path $paths {
    set class [path_class [get_property $path startpoint] [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $counts $class]} {
        dict set counts $class [list 0 0.0 0.0]
    }
    lassign [dict get $counts $class] count worst total
    dict set counts $class [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}

set report [open $::env(REPORTS_DIR)/ros_${stage}_classes.txt w]
puts $report [format "%-12s %9s %9s %9s" class endpoints worst_ns tns_ns]
foreach class {sram_read multiplier estimator output_gate other} {
    lassign [expr {[dict exists $counts $class] ? [dict get $counts $class] : {0 0.0 0.0}}] count worst total
    puts $report [format "%-12s %9d %9.3f %9.2f" $class $count $worst $total]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/ros_${stage}_classes.txt]
