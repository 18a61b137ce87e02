# -----------------------------------------------------------------------------
# ros_clocks.sdc  Clocks, uncertainty, derates and the clock crossing
# -----------------------------------------------------------------------------

# Periods
if {$ros_mode eq "shift"} {
    set core_period 40.0
    set ddc_period  40.0
    set core_setup_uncertainty 1.2
    set ddc_setup_uncertainty  1.2
} else {
    set core_period 7.5
    set ddc_period  16.667
    set core_setup_uncertainty 0.225
    set ddc_setup_uncertainty  0.5
}

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ddc  -period $ddc_period  [get_ports clk_ddc]

# Uncertainty
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $ddc_setup_uncertainty  [get_clocks clk_ddc]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_ddc}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Sample FIFO crossing
# The two clocks are asynchronous and meet only in the Gray-pointer sample FIFO
# and its synchronizers. Each path between them is bounded to one clk_core
# period, so a pointer's bits and the FIFO words reach the far side within one
# sampling edge. Hold between unrelated edges has no meaning and is dropped.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ddc] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ddc]
# Hold is not defined between the asynchronous clocks, see the bound above.
set_false_path -hold -from [get_clocks clk_ddc] -to [get_clocks clk_core]
# Hold is not defined between the asynchronous clocks, see the bound above.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ddc]
