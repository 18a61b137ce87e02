# -----------------------------------------------------------------------------
# views_model.tcl  Functional timing model of one corner
# -----------------------------------------------------------------------------

source [file dirname [info script]]/views_libs.tcl
source [file dirname [info script]]/views_model_sdc.tcl
read_db $::env(ROS_VIEW_ODB)
read_spef $::env(ROS_VIEWS)/ros_$corner.spef

set views $::env(ROS_VIEWS)
read_model_sdc $views $corner $views/logs/model_$corner.sdc
write_timing_model -library_name ros_$corner -cell_name ros $views/ros_$corner.lib
