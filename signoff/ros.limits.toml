# Crosby-ROS range-overlay separator, level ros: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# planned size 32,000 instances; ceiling at twice that
cells = 64000

# transitions at most 1.0 ns, about 13% of the 7.5 ns period (the library allows 2.5 ns); the SDC sets it
[timing]
max_slew_ns = 1.0

[limits]
ir_drop_pct = 3.0

# signals on Metal1 to Metal5; supply up to TopMetal1; TopMetal2 stays with the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks: setup uncertainty 3% of each period, hold 50 ps
# release 3.0 grade: clk_core at 133.3 MHz (7.5 ns); clk_ddc and scan shift as before
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_ddc"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample stream, west edge: input and ready output delay 7.5 ns on clk_ddc
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 10

# result stream, east edge: output and ready input delay 65% of the clk_core period
[[timing.port]]
name = "res_*"
modes = ["func"]
input_pct = [0.0, 65]
output_pct = [0.0, 65]
driver = "sg13g2_buf_4"
load_ff = 10

# scan and test pins, and every port in scan shift: 40% budgets
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40]
output_pct = [0.0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# one pulse of one polarization, two iterations: at most 17,500 clk_core cycles;
# the 133.3 MHz grade holds a pulse to 125 us, 16,666 cycles
[[goal]]
figure = "bench_pulse_cycles"
max = 16666

# outline of the frozen netlist: 1.5:1 at 52% starting utilization, 2,279.52 x 1,519.56 um
[[goal]]
figure = "die_area_um2"
max = 3464000

# workload power at 133.3 MHz: at most 72.8 mW, release 2.0's 66.0 mW at 120 MHz in energy per pulse (9.05 uJ)
[[goal]]
figure = "power_mw"
max = 72.8
