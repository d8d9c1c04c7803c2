name,figure,value
b2c_slice,bench_vector_cycles,8
b2c_slice,cell_area_um2,9403.39
b2c_slice,core_area_um2,16929.9
b2c_slice,die_area_um2,17546.7
b2c_slice,excepted_endpoints,1140
b2c_slice,exceptions,35
b2c_slice,hold_slack_ns,0.009103
b2c_slice,max_delays_ns,23.2699
b2c_slice,period_ns,0.94118
b2c_slice,power_mw,13.9884
b2c_slice,setup_slack_ns,0.026558
b2c_slice,synth_cells,49240
b2c_slice,timed_endpoints,52184
b2c_slice,wire_length_um,410117
