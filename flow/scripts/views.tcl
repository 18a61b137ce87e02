# -----------------------------------------------------------------------------
# views.tcl  Hand-off views of the final database, one corner
# -----------------------------------------------------------------------------

# One corner is loaded per session, because a timing model written with
# several corners loaded takes the slow clock-to-output for every view.
set corner   $::env(ROS_VIEW_CORNER)
set views    $::env(ROS_VIEWS)
set database $::env(ROS_VIEW_ODB)
set rcx      $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Libraries of this corner
foreach lib [glob $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_${corner}.lib] { read_liberty $lib }
set sram_corner [string map {m40C m55C} $corner]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_${sram_corner}.lib
}

read_db $database

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx
write_spef $views/ros_${corner}.spef
read_spef $views/ros_${corner}.spef

# Timing model from the functional constraints
set ::clock_tree_built 1
read_sdc $::env(ROS_ROOT)/constraints/ros_func.sdc
write_timing_model -library_name ros_${corner} $views/ros_${corner}.lib

# Corner-free views, written once with the typical corner
if {[string match typ* $corner]} {
    write_verilog $views/ros.v
    write_abstract_lef -bloat_occupied_layers $views/ros.lef
}
