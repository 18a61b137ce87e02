# -----------------------------------------------------------------------------
# ros_flow.sdc  Implementation constraints covering both modes
# -----------------------------------------------------------------------------

# scan_en and test_mode are left free, so the flow repairs setup and hold on
# functional, shift and capture paths together at the functional periods.
set ros_mode func
source constraints/ros_clocks.sdc
source constraints/ros_ports.sdc

# Test pins across the clocks
# A free test pin carries a delay on each clock, so a path from one clock's
# delay to the other clock's registers falls under the FIFO crossing's bound
# of one clk_core period, which leaves it under 2 ns. Such a path is bounded
# instead to that delay plus one period of the receiving clock, the window
# that the receiving clock's own delay already leaves. Both sign-off modes hold
# test_mode constant and time scan_en at 40 ns, where the crossing bound
# serves.
set_max_delay [expr {$ddc_test_budget + $core_period}] -ignore_clock_latency \
    -from [get_clocks clk_ddc] -through [get_ports {scan_en test_mode}] -to [get_clocks clk_core]
# The same window for the other direction, see above.
set_max_delay [expr {$core_test_budget + $ddc_period}] -ignore_clock_latency \
    -from [get_clocks clk_core] -through [get_ports {scan_en test_mode}] -to [get_clocks clk_ddc]
