# -----------------------------------------------------------------------------
# views_libs.tcl  Cell and SRAM Liberty of one corner
# -----------------------------------------------------------------------------

# The kit characterizes the SRAMs at -55 C for the fast corner.
set corner      $::env(ROS_VIEW_CORNER)
set sram_corner [string map {m40C m55C} $corner]

suppress_message STA 1212
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
foreach macro $::env(ROS_MACROS) {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
