# Hand-off view: a copy of constraints/b2c_top.func.sdc made by flow/views.mk (make views-slice, views-top). Never edit it.
# Converter top, functional mode

# Clocks
create_clock -name core_clk -period 941.18 [get_ports core_clk]
create_clock -name cpri_clk -period 4069.01 [get_ports cpri_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name lane_clk$lane -period 2559.7 [get_ports lane_clk$lane]
}

set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 122.07 [get_clocks cpri_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -setup 76.8 [get_clocks lane_clk*]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Every clock root selects its functional clock and the chains never shift,
# so the scan clock and the scan inputs are held low as well.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports {scan_in[*]}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so they get twice the derate of the
# cells to cover the slow and fast corners.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Lanes
# Each lane is timed against its own clock at the pin.
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_inputs [get_ports [list "lane${lane}_data\[*\]" "lane${lane}_ctrl\[*\]"]]
    set_input_delay -clock lane_clk$lane -max 1000 $lane_inputs
    set_input_delay -clock lane_clk$lane -min 150 $lane_inputs
}

# A lane reset goes unchanged to its slice, whose synchronizer releases it.
# One lane period bounds the wire to the slice pin.
set_max_delay -ignore_clock_latency 2559.7 -to [get_pins {u_slice*/lane_rst_n}]
set_false_path -hold -to [get_pins {u_slice*/lane_rst_n}]

# Slot strobe
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 470 [get_ports slot_strobe]
set_input_delay {*}$core -min 0 [get_ports slot_strobe]

# CPRI outputs
set cpri [at_mean_arrival cpri_clk]
set_output_delay {*}$cpri -max 1800 [get_ports {cpri*_iq[*] cpri*_valid}]
set_output_delay {*}$cpri -min -200 [get_ports {cpri*_iq[*] cpri*_valid}]

# Configuration ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Domain resets
# core_rst_n, cpri_rst_n and ring_rst_n are asynchronous and reach only their
# reset synchronizers. One period of each domain keeps the release at both
# synchronizer stages within a cycle.
set_max_delay -ignore_clock_latency 941.18 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 4069.01 -from [get_ports cpri_rst_n]
set_false_path -hold -from [get_ports cpri_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Scan outputs
# The last flop of a chain may belong to any domain, and its output is only
# read in the shift mode, so here the scan outputs just get one scan period.
set_max_delay -ignore_clock_latency 5000 -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Slot start into the CPRI domain
# The slot timing holds a level for 16 core cycles at each slot start, and the
# CPRI timing unit synchronizes it. The synchronizer's own cycle of uncertainty
# is absorbed by the strobe check, so one CPRI period bounds the path.
set_max_delay -ignore_clock_latency 4069.01 -from [get_clocks core_clk] -to [get_clocks cpri_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cpri_clk]

# Ring handshakes
# A register access in another domain raises a request level through a
# synchronizer while the address and data stay held, and the answer comes back
# the same way. The held words are captured at least two cycles after they
# settle, so one period of the receiving clock bounds each direction.
set_max_delay -ignore_clock_latency 941.18 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 4069.01 -from [get_clocks ring_clk] -to [get_clocks cpri_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks cpri_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks cpri_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks cpri_clk] -to [get_clocks ring_clk]
