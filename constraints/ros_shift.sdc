# -----------------------------------------------------------------------------
# ros_shift.sdc  Scan shift mode at 25 MHz
# -----------------------------------------------------------------------------

set ros_mode shift
source constraints/ros_clocks.sdc

# Test mode bypasses the reset synchronizers from the pin. scan_en opens the
# clock gates and stays free, so shift and capture paths and the enable tree
# are timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/ros_ports.sdc
