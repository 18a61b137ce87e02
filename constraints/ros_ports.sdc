# -----------------------------------------------------------------------------
# ros_ports.sdc  Port drivers, loads and budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Transitions
# The library allows 2.5 ns, which let a high-fanout register at drive 1 stand
# on a critical path. 1.0 ns, about 13% of the clk_core period, makes repair
# size or split such nets.
set_max_transition 1.0 [current_design]

set core [at_mean_arrival clk_core]
set ddc  [at_mean_arrival clk_ddc]

if {$ros_mode eq "shift"} {
    set sample_budget [expr {0.40 * $ddc_period}]
    set result_budget [expr {0.40 * $core_period}]
} else {
    set sample_budget 7.5
    set result_budget [expr {0.65 * $core_period}]
}
set core_test_budget [expr {0.40 * $core_period}]
set ddc_test_budget  [expr {0.40 * $ddc_period}]

# Sample stream, west edge
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay  {*}$ddc -max $sample_budget $sample_inputs
set_input_delay  {*}$ddc -min 0.0            $sample_inputs
set_output_delay {*}$ddc -max $sample_budget [get_ports smp_ready]
set_output_delay {*}$ddc -min 0.0            [get_ports smp_ready]

# Result stream, east edge
set result_outputs [get_ports {res_valid res_data[*] res_last}]
set_input_delay  {*}$core -max $result_budget [get_ports res_ready]
set_input_delay  {*}$core -min 0.0            [get_ports res_ready]
set_output_delay {*}$core -max $result_budget $result_outputs
set_output_delay {*}$core -min 0.0            $result_outputs

# Scan and test pins, south edge
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $core_test_budget           $test_inputs
set_input_delay {*}$core -min 0.0                         $test_inputs
set_input_delay {*}$ddc  -max $ddc_test_budget -add_delay $test_inputs
set_input_delay {*}$ddc  -min 0.0              -add_delay $test_inputs

set core_scan_in  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max $core_test_budget $core_scan_in
set_input_delay  {*}$core -min 0.0               $core_scan_in
set_output_delay {*}$core -max $core_test_budget $core_scan_out
set_output_delay {*}$core -min 0.0               $core_scan_out

set_input_delay  {*}$ddc -max $ddc_test_budget [get_ports {scan_in[0]}]
set_input_delay  {*}$ddc -min 0.0              [get_ports {scan_in[0]}]
set_output_delay {*}$ddc -max $ddc_test_budget [get_ports {scan_out[0]}]
set_output_delay {*}$ddc -min 0.0              [get_ports {scan_out[0]}]

# Asynchronous resets, west edge
# A delay of 0 on each pin's own clock only gives its paths a start. The
# pin-to-register delay is bounded to one clk_core period, which also keeps
# the test-mode bypass tree short.
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$ddc  0.0 [get_ports rst_ddc_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ddc_n}]
# rst_ddc_n only feeds a two-flop synchronizer in either mode, so it has no
# hold check.
set_false_path -hold -from [get_ports rst_ddc_n]
if {$ros_mode eq "shift"} {
    # In test mode rst_core_n clears the registers of both clocks directly.
    # The tester changes it only while both clocks are stopped (integration
    # notes, section 5), so no release meets an edge and removal is not
    # checked. Recovery stays timed.
    set_false_path -hold -from [get_ports rst_core_n]
} else {
    # In functional mode rst_core_n is released through the reset
    # synchronizer of each clock, so it has no hold check.
    set_false_path -hold -from [get_ports rst_core_n]
}
