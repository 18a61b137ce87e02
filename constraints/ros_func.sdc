# -----------------------------------------------------------------------------
# ros_func.sdc  Functional mode
# -----------------------------------------------------------------------------

set ros_mode func
source constraints/ros_clocks.sdc

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers release the resets, not the pin.
set_case_analysis 0 [get_ports test_mode]

source constraints/ros_ports.sdc
