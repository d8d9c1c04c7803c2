# Pins by edge

set edges {
    top    {core_clk bcast_* beam_* sbuf_* slot_start cpri_clk cpri_start cpri_iq* cpri_valid}
    bottom {lane_*}
    left   {ring_clk ring_in_* core_rst_n cpri_rst_n ring_rst_n scan_* test_mode}
    right  {ring_out_*}
}
foreach {edge patterns} $edges {
    set names [lmap port [get_ports $patterns] {get_full_name $port}]
    set_io_pin_constraint -pin_names $names -region $edge:*
}

# The north edge carries about 930 pins, more than M5 alone has places for, so
# the vertical pins use M3 as well.
place_pins -hor_layers $side_layers -ver_layers $north_layers
