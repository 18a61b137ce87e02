# -----------------------------------------------------------------------------
# tapcell.tcl  Row cuts under the macros and their halos
# -----------------------------------------------------------------------------

# The kit has no tap cells. Rows are removed under each macro and its halo,
# so no cell, tree buffer or repair buffer lands in a keep-out.
cut_rows -halo_width_x $::env(ROS_MACRO_HALO) -halo_width_y $::env(ROS_MACRO_HALO)
