name,figure,value
b2c_slice,bench_vector_cycles,8
b2c_slice,cell_area_um2,9527.37
b2c_slice,core_area_um2,16929.9
b2c_slice,die_area_um2,17546.7
b2c_slice,excepted_endpoints,1150
b2c_slice,exceptions,35
b2c_slice,hold_slack_ns,0.0099
b2c_slice,max_delays_ns,23.2699
b2c_slice,period_ns,0.94118
b2c_slice,power_mw,14.0058
b2c_slice,setup_slack_ns,0.012998
b2c_slice,synth_cells,49551
b2c_slice,timed_endpoints,52320
b2c_slice,wire_length_um,407733
b2c_top,bench_vector_cycles,8
b2c_top,cell_area_um2,19902.2
b2c_top,core_area_um2,478769
b2c_top,die_area_um2,484932
b2c_top,excepted_endpoints,442
b2c_top,exceptions,27
b2c_top,hold_slack_ns,0.013777
b2c_top,max_delays_ns,22.5699
b2c_top,period_ns,0.94118
b2c_top,power_mw,407.862
b2c_top,setup_slack_ns,0.037141
b2c_top,synth_cells,37663
b2c_top,timed_endpoints,89088
b2c_top,wire_length_um,2.93099e+06
