# Hand-off view: a copy of constraints/b2c_slice.shift.sdc made by flow/views.mk (make views-slice, views-top). Never edit it.
# Lane slice, scan shift mode

# Clocks
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# Every clock root selects scan_clk, every clock gate is open and every scan
# flop takes its scan input. The functional clock ports are held low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {core_clk lane_clk cpri_clk ring_clk}]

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

# Ports
# In this mode the top's registers and the tester run on scan_clk too, so
# every data port is timed against it with the same budget as the chains. The
# resets stay inactive while the chains shift, so lane_rst_n is timed like the
# other inputs here.
set scan [at_mean_arrival scan_clk]
set inputs [get_ports {scan_in[*] lane_rst_n lane_data[*] lane_ctrl[*] core_rst_n bcast_* sbuf_rd_data[*] slot_start cpri_rst_n cpri_start ring_rst_n ring_in_*}]
set_input_delay {*}$scan -max 2000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 2000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
