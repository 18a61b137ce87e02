# -----------------------------------------------------------------------------
# views_check.tcl  Flat timing of the hand-off views, one mode and corner
# -----------------------------------------------------------------------------

set views $::env(ROS_VIEWS)
set mode  $::env(ROS_VIEW_MODE)

# Physical views
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(ROS_MACROS) {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
}

# Timing views
source [file dirname [info script]]/views_libs.tcl
read_verilog $views/ros.v
link_design ros
read_spef $views/ros_$corner.spef

# Port paths for the timing model
# The model leaves out the OCV derates and the clock ports' driving cells,
# so its port paths are timed under the same constraints.
if {$mode eq "model"} {
    source [file dirname [info script]]/views_model_sdc.tcl
    read_model_sdc $views $corner $views/check/model_$corner.sdc
    set out $::env(ROS_VIEW_PATHS)
    file delete $out
    foreach derate {ocv nominal} {
        if {$derate eq "nominal"} {
            set_timing_derate -early 1.0
            set_timing_derate -late 1.0
        }
        foreach port {res_ready smp_valid} {
            report_checks -from [get_ports $port] -path_delay max -format json -digits 6 >> $out
            report_checks -from [get_ports $port] -path_delay min -format json -digits 6 >> $out
        }
        foreach port {res_valid smp_ready} {
            report_checks -to [get_ports $port] -path_delay max -format json -digits 6 >> $out
        }
    }
    exit
}

# Mode constraints as written
read_sdc $views/ros_${mode}_$corner.sdc
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Worst slack
puts "views_check: mode $mode corner $corner"
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6
report_checks -path_delay max -group_path_count 1 -format end -digits 4
report_checks -path_delay min -group_path_count 1 -format end -digits 4
