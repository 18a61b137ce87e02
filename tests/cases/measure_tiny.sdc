create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_ddc -period 16.667 [get_ports clk_ddc]
set_propagated_clock [all_clocks]
