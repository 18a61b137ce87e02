# -----------------------------------------------------------------------------
# ros_func.sdc  Functional mode
# -----------------------------------------------------------------------------

set ros_mode func
source constraints/ros_clocks.sdc

# Functional mode holds scan shift off and the test bypasses open.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds scan shift off and the test bypasses open.
set_case_analysis 0 [get_ports test_mode]

source constraints/ros_ports.sdc
