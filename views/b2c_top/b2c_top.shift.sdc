# Hand-off view: a copy of constraints/b2c_top.shift.sdc made by flow/views.mk (make views-slice, views-top). Never edit it.
# Converter top, scan shift mode

# Clocks
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# Every clock root selects scan_clk, every clock gate is open and every scan
# flop takes its scan input. The functional clock ports are held low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {core_clk cpri_clk ring_clk lane_clk*}]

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

# Ports
# The tester drives and samples every data port on scan_clk, with the same
# budget as the chains. It holds the resets inactive while the chains shift,
# so they are timed like the other inputs here.
set scan [at_mean_arrival scan_clk]
set inputs [get_ports {scan_in[*] lane*_data[*] lane*_ctrl[*] lane*_rst_n core_rst_n cpri_rst_n ring_rst_n slot_strobe ring_in_*}]
set_input_delay {*}$scan -max 2000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 2000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
