# Converter top settings, by stage

# Floorplan
# The outline follows the utilization target over the top's cells, its SRAMs
# and the eight slices, at the aspect ratio of the plan. The slices stand in
# four columns of two, with channels of at most 12 um between columns.
set utilization 0.52
set aspect_ratio 1.6
# The outline was fixed at RTL freeze from that target, 16,208 sites by 2,026
# rows (879.552 x 551.340 um), and later RTL keeps it.
set outline_sites 16208
set outline_rows 2026
set core_margin 2.16
set macro_halo 2.0
set tap_distance 25
set slice_channel 10.8
set slice_edge_gap 2.16
set band_gap 8.64
set pair_channel 16.2

# Macro roles, from the instance names of the RTL
# The database escapes the brackets of generate names (gen_lane\[3\]).
set deskew_pattern {^gen_lane\\\[(\d)\\\]\.u_deskew\.}
set symbol_pattern {^gen_lane\\\[(\d)\\\]\.u_symbol_port\.gen_buffer\\\[(\d)\\\]\.}
set weight_pattern {^u_weight_bank\.gen_bank\\\[(\d)\\\]\.}

# Pins
set vertical_layers {M5}
set horizontal_layers {M4}

# Scan
# Chains 0 to 31 pass through the slices, so only four are the top's own.
# Their scan inputs run from the west pins straight to the slices, so they
# get port buffers and buffer trees like any other input; the stitch gives
# the top's own four chains theirs.
set scan_chains {32 33 34 35}
set case_held_inputs {scan_in[*] scan_en test_mode}

# Placement
set place_density 0.60
