# -----------------------------------------------------------------------------
# grt_post.tcl  Timing repair on the final global routes
# -----------------------------------------------------------------------------

# The stage repairs timing ahead of its last incremental routes and the
# antenna diodes, which cost the estimator's cross-die paths 0.15 ns. One
# more round runs on the final routes, with 50 ps of setup margin to cover
# the change to detailed routes.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
source $::env(ROS_ROOT)/flow/scripts/chains.tcl
repair_timing_helper -setup_margin 0.05
if {[ros_remove_chains]} {
    repair_timing_helper -setup_margin 0.05
    ros_remove_chains
}

# Diodes at the SRAM inputs and beside the gates the SRAMs drive, placed
# after the repairs, since the resizer counts a diode as fanout
source $::env(ROS_ROOT)/flow/scripts/macro_diodes.tcl
ros_macro_diodes grt
detailed_placement
global_connect

# On a 7.5 ns trial the incremental routes took ten read-data nets of the
# replica straight over the macro and stopped with overflow (GRT-0116),
# where the first global route had found the way round it. Every net is
# then routed again.
if {[catch {global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt} message]} {
    puts "grt_post: incremental routes left overflow ($message), every net routed again"
    global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_reroute.rpt
}

repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
