# -----------------------------------------------------------------------------
# views_sdc.tcl  Stand-alone constraints of one mode and corner
# -----------------------------------------------------------------------------

source [file dirname [info script]]/views_libs.tcl
read_db $::env(ROS_VIEW_ODB)
read_spef $::env(ROS_VIEWS)/ros_$corner.spef

# Mode constraints as the flow reads them after the tree
set mode $::env(ROS_VIEW_MODE)
set ::clock_tree_built 1
cd $::env(ROS_ROOT)
source constraints/ros_$mode.sdc

# The port delays are written against the register that at_mean_arrival
# picked at this corner (-reference_pin), so the file sources nothing.
set file $::env(ROS_VIEWS)/ros_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 6 $file

