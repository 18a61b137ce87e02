# -----------------------------------------------------------------------------
# reset_margin.tcl  rst_ddc_n fall against the clk_ddc edge at one corner
# -----------------------------------------------------------------------------

# An edge counts as before a fall of rst_ddc_n when the fall reaches the
# first stage of its synchronizer after that edge and its hold time. The
# mode SDC drops that hold check, so this session sets the clocks, derates
# and port driver of the functional mode and gives the pin a delay of 0
# against clk_ddc at its port. Minus the hold slack is then how long after
# the edge at the pins the fall must come.
set corner $::env(ROS_MARGIN_CORNER)
set spef   $::env(ROS_MARGIN_SPEF)

proc fail {message} {
    puts "reset_margin: FAIL $message"
    exit 1
}

foreach file [list $::env(ROS_MARGIN_ODB) constraints/ros_clocks.sdc $spef {*}$::env(ROS_MARGIN_LIBS)] {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}
foreach lib $::env(ROS_MARGIN_LIBS) {
    read_liberty $lib
}
read_db $::env(ROS_MARGIN_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ros_mode func
source constraints/ros_clocks.sdc
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports rst_ddc_n]
set_input_delay 0.0 -clock clk_ddc [get_ports rst_ddc_n]

set stages [get_pins -quiet -hierarchical u_ingress.u_ddc_run.stage*/D]
if {[llength $stages] != 1} {
    fail "[llength $stages] first synchronizer stages of rst_ddc_n found, expected 1"
}
set paths [find_timing_paths -path_delay min -from [get_ports rst_ddc_n] -to $stages]
if {[llength $paths] != 1} {
    fail "no hold path from rst_ddc_n to [get_full_name $stages]"
}
set slack [get_property [lindex $paths 0] slack]
if {![string is double -strict $slack]} {
    fail "no hold slack ($slack)"
}
report_checks -path_delay min -from [get_ports rst_ddc_n] -to $stages -format full_clock_expanded
puts [format "reset_margin: %s %s hold slack %.3f ns, fall at least %.3f ns after the edge" \
    $corner [get_full_name $stages] $slack [expr {max(0.0, -$slack)}]]
