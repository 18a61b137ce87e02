name,figure,value
ros,bench_pulse_cycles,16563
ros,cell_area_um2,766515
ros,core_area_um2,3.32507e+06
ros,die_area_um2,3.46387e+06
ros,excepted_endpoints,9494
ros,exceptions,11
ros,hold_slack_ns,0.046411
ros,max_delays_ns,47.5
ros,period_ns,7.5
ros,power_mw,64.2452
ros,setup_slack_ns,0.254315
ros,synth_cells,74106
ros,timed_endpoints,22791
ros,wire_length_um,2.72348e+06
ros-gain,bench_pulse_cycles,16447
ros-gain,cell_area_um2,878242
ros-gain,core_area_um2,3.32507e+06
ros-gain,die_area_um2,3.46387e+06
ros-gain,excepted_endpoints,10080
ros-gain,exceptions,9
ros-gain,hold_slack_ns,0.048512
ros-gain,max_delays_ns,48.333
ros-gain,period_ns,8.333
ros-gain,power_mw,73.3942
ros-gain,setup_slack_ns,0.310938
ros-gain,synth_cells,87925
ros-gain,timed_endpoints,24448
ros-gain,wire_length_um,2.93197e+06
