# -----------------------------------------------------------------------------
# ros_flow.sdc  Implementation constraints covering both modes
# -----------------------------------------------------------------------------

# scan_en and test_mode are left free, so the flow repairs setup and hold on
# functional, shift and capture paths together at the functional periods.
set ros_mode func
source constraints/ros_clocks.sdc
source constraints/ros_ports.sdc
