# Slice crossings in the flat view of the top
# Read after constraints/b2c_top.func.sdc by flat timing alone. The slices'
# own constraints bound these paths in the slice's layout, and the top's file
# sees the slice as a timing model, so the flat view restates them with the
# top's lane clock names.
for {set lane 0} {$lane < 8} {incr lane} {
    set slice u_slice$lane
    set lane_clock [get_clocks lane_clk$lane]

    # Gray pointers
    set gray_sync [get_pins "$slice/u_*_fifo.u_sync_*_gray.stage1*/D"]
    set_max_delay -ignore_clock_latency 700 -to $gray_sync
    set_false_path -hold -to $gray_sync

    # Ingress FIFO, lane to core and back
    set_max_delay -ignore_clock_latency 941.18 -from $lane_clock -to [get_clocks core_clk]
    set_false_path -hold -from $lane_clock -to [get_clocks core_clk]
    set_max_delay -ignore_clock_latency 2559.7 -from [get_clocks core_clk] -to $lane_clock
    set_false_path -hold -from [get_clocks core_clk] -to $lane_clock

    # Ring handshakes of the lane side
    set_max_delay -ignore_clock_latency 2559.7 -from [get_clocks ring_clk] -to $lane_clock
    set_false_path -hold -from [get_clocks ring_clk] -to $lane_clock
    set_max_delay -ignore_clock_latency 10000 -from $lane_clock -to [get_clocks ring_clk]
    set_false_path -hold -from $lane_clock -to [get_clocks ring_clk]
}

# Egress FIFO, CPRI back to core
set_max_delay -ignore_clock_latency 941.18 -from [get_clocks cpri_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cpri_clk] -to [get_clocks core_clk]

# Lane resets, from the top's pin to the slice's synchronizer
set lane_resets [get_ports {lane*_rst_n}]
set_max_delay -ignore_clock_latency 2559.7 -from $lane_resets
set_false_path -hold -from $lane_resets
