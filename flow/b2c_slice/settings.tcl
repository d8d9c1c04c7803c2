# Lane slice settings, by stage

# Floorplan
# The width follows the slice pitch at the top (one symbol-buffer column), and
# the height follows from the utilization target over cells and the SRAM.
set utilization 0.56
set die_width 66.0
set core_margin 1.08
set macro_halo 2.0
set sram_north_gap 10.8
set tap_distance 25

# Pins
set north_layers {M3 M5}
set side_layers {M4}

# Scan
set scan_chains {0 1 2 3}

# Placement
set place_density 0.64
