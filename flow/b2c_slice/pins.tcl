# Pins by edge
# The slice is wide and low, so that the many wires from its north edge have
# a short way into the logic. In the top the north row is mirrored, and the
# side edges keep the lanes (west) and the CPRI outputs (east) in both rows.

set edges {
    top    {core_clk bcast_* beam_* sbuf_* slot_start}
    left   {lane_*}
    right  {cpri_clk cpri_rst_n cpri_start cpri_iq* cpri_valid}
    bottom {ring_clk ring_in_* ring_out_* core_rst_n ring_rst_n scan_* test_mode}
}
foreach {edge patterns} $edges {
    set names [lmap port [get_ports $patterns] {get_full_name $port}]
    set_io_pin_constraint -pin_names $names -region $edge:*
}

# The north edge carries about 900 pins, more than M5 alone has places for, so
# the vertical pins use M3 as well.
place_pins -hor_layers $side_layers -ver_layers $north_layers
