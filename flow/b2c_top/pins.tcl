# Pins by edge

set block [ord::get_db_block]
set die [$block getDieArea]
set die_centre [expr {[ord::dbu_to_microns [expr {[$die xMin] + [$die xMax]}]] / 2.0}]

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_full_name $port}]
}

# Lanes and CPRI outputs in lane order, each lane in its half of its column
# The regions stop a track pitch short of each half's ends, since the pin
# placer may put a pin's centre a few nm past a region's end.
set half_margin 1.08
for {set lane 0} {$lane < 8} {incr lane} {
    set x0 [expr {[dict get $column_left $lane] + ($lane % 2) * $slice_width / 2.0 + $half_margin}]
    set x1 [expr {$x0 + $slice_width / 2.0 - 2 * $half_margin}]
    set_io_pin_constraint -pin_names [port_names "lane_clk$lane lane${lane}_*"] -region bottom:$x0-$x1
    set_io_pin_constraint -pin_names [port_names "cpri${lane}_*"] -region top:$x0-$x1
}

# Clocks at the centre, in the middle half of the channel between columns 1
# and 2
set clock_left [expr {$die_centre - $slice_channel / 4.0}]
set clock_right [expr {$die_centre + $slice_channel / 4.0}]
set_io_pin_constraint -pin_names [port_names core_clk] -region bottom:$clock_left-$clock_right
set_io_pin_constraint -pin_names [port_names {cpri_clk cpri_rst_n}] -region top:$clock_left-$clock_right
set_io_pin_constraint -pin_names [port_names {ring_* slot_strobe core_rst_n scan_* test_mode}] -region left:*

place_pins -hor_layers $horizontal_layers -ver_layers $vertical_layers
