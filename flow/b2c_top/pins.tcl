# Pins by edge

set block [ord::get_db_block]
set die [$block getDieArea]
set die_centre [expr {[ord::dbu_to_microns [expr {[$die xMin] + [$die xMax]}]] / 2.0}]

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_full_name $port}]
}

# Lanes under their slices, CPRI outputs over their columns
for {set lane 0} {$lane < 8} {incr lane} {
    set box [[dict get $slices $lane] getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set_io_pin_constraint -pin_names [port_names "lane_clk$lane lane${lane}_*"] -region bottom:$x0-$x1
    set column_left [expr {[dict get $column_centre $lane] - $slice_pitch / 2.0}]
    set column_right [expr {$column_left + $slice_pitch}]
    set_io_pin_constraint -pin_names [port_names "cpri${lane}_*"] -region top:$column_left-$column_right
}

# Clocks at the centre, core_clk in the middle half of the channel between
# slices 3 and 4
set clock_left [expr {$die_centre - $slice_channel / 4.0}]
set clock_right [expr {$die_centre + $slice_channel / 4.0}]
set_io_pin_constraint -pin_names [port_names core_clk] -region bottom:$clock_left-$clock_right
set_io_pin_constraint -pin_names [port_names {cpri_clk cpri_rst_n}] -region top:$clock_left-$clock_right
set_io_pin_constraint -pin_names [port_names {ring_* slot_strobe core_rst_n scan_* test_mode}] -region left:*

place_pins -hor_layers $horizontal_layers -ver_layers $vertical_layers
