name,figure,value
ros,bench_pulse_cycles,16447
ros,cell_area_um2,864230
ros,core_area_um2,3.32507e+06
ros,die_area_um2,3.46387e+06
ros,excepted_endpoints,10024
ros,exceptions,9
ros,hold_slack_ns,0.031263
ros,max_delays_ns,48.333
ros,period_ns,8.333
ros,power_mw,74.0449
ros,setup_slack_ns,0.113488
ros,synth_cells,87859
ros,timed_endpoints,24351
ros,wire_length_um,2.90491e+06
