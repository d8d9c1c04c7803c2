# Hand-off view: a copy of constraints/b2c_slice.func.sdc made by flow/views.mk (make views-slice, views-top). Never edit it.
# Lane slice, functional mode

# Clocks
create_clock -name core_clk -period 941.18 [get_ports core_clk]
create_clock -name lane_clk -period 2559.7 [get_ports lane_clk]
create_clock -name cpri_clk -period 4069.01 [get_ports cpri_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 76.8 [get_clocks lane_clk]
set_clock_uncertainty -setup 122.07 [get_clocks cpri_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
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
# The delay-line SRAM has only a typical view, so it gets twice the derate of
# the cells to cover the slow and fast corners.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]
# The ring and the scan chains leave on the slice's south edge, where the top
# has no free rows beside the pins, and run 60 to 95 um there to the next
# slice or to a port. Repair at the top cannot buffer a net that a slice
# drives, so the slice sizes these drivers for that wire.
set_load 20 [get_ports {ring_out_valid ring_out_data[*] scan_out[*]}]

source /opt/signoff/sdc.tcl

# Lane interface
# The lane is timed against its clock at the pin, as at the top's lane ports.
set lane_inputs [get_ports {lane_data[*] lane_ctrl[*]}]
set_input_delay -clock lane_clk -max 1000 $lane_inputs
set_input_delay -clock lane_clk -min 150 $lane_inputs

# lane_rst_n is asynchronous and reaches only the lane reset synchronizer. One
# lane period keeps its release at both synchronizer stages within a cycle.
set_max_delay -ignore_clock_latency 2559.7 -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# Core interface
# Every core port is registered on both sides of the slice boundary. These
# delays leave about 620 ps for the part of the path inside the slice.
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n bcast_valid bcast_kind bcast_tag[*] bcast_data[*] sbuf_rd_data[*] slot_start}]
set core_outputs [get_ports {beam_valid beam_data[*] beam_tag[*] beam_end beam_fcs_ok sbuf_rd_en sbuf_rd_addr[*] sbuf_wr_en sbuf_wr_addr[*] sbuf_wr_data[*]}]
set_input_delay {*}$core -max 300 $core_inputs
set_input_delay {*}$core -min 30 $core_inputs
set_output_delay {*}$core -max 300 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# CPRI interface
set cpri [at_mean_arrival cpri_clk]
set cpri_inputs [get_ports {cpri_rst_n cpri_start}]
set cpri_outputs [get_ports {cpri_iq[*] cpri_valid}]
set_input_delay {*}$cpri -max 2000 $cpri_inputs
set_input_delay {*}$cpri -min 30 $cpri_inputs
set_output_delay {*}$cpri -max 2500 $cpri_outputs
set_output_delay {*}$cpri -min -200 $cpri_outputs

# Ring interface
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan outputs
# The last flop of a chain may belong to any domain, and its output is only
# read in the shift mode, so here the scan outputs just get one scan period.
set_max_delay -ignore_clock_latency 5000 -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Ingress FIFO, lane to core and back
# Each Gray pointer bit goes from its launch register straight into the first
# stage of its synchronizer. 700 ps stays below one core cycle, the shortest
# step of any pointer, so the bits of two successive values never mix at the
# far side.
set ingress_sync [get_pins {u_ingress_fifo.u_sync_*_gray.stage1*/D}]
set_max_delay -ignore_clock_latency 700 -to $ingress_sync
set_false_path -hold -to $ingress_sync

# An entry word is read only after the write pointer that covers it has
# passed the synchronizer and stays unchanged until it is read, and each
# side's reset and flush handshake level reach the other through synchronizers
# of their own, so one period of the receiving clock bounds every other path.
set_max_delay -ignore_clock_latency 941.18 -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 2559.7 -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]

# Egress FIFO, core to CPRI and back
# The pointers cross like the ingress FIFO's.
set egress_sync [get_pins {u_egress_fifo.u_sync_*_gray.stage1*/D}]
set_max_delay -ignore_clock_latency 700 -to $egress_sync
set_false_path -hold -to $egress_sync

# Entry words and flush requests, as in the ingress FIFO, and the delay line's
# discard level, which the core takes through a synchronizer of its own.
set_max_delay -ignore_clock_latency 4069.01 -from [get_clocks core_clk] -to [get_clocks cpri_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cpri_clk]
set_max_delay -ignore_clock_latency 941.18 -from [get_clocks cpri_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cpri_clk] -to [get_clocks core_clk]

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
set_max_delay -ignore_clock_latency 2559.7 -from [get_clocks ring_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks lane_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks lane_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks ring_clk]
