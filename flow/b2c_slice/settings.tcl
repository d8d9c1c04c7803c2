# Lane slice settings, by stage

# Floorplan
# The width is the most that four columns of slices leave in the top's core
# at its aspect ratio. A wide, low slice keeps the vertical layers (M3, M5),
# which most of its wires take, below about 60% at global route, where a 66 um
# wide slice overflowed at 135%. The height follows from the utilization
# target over cells and the SRAM.
set utilization 0.56
set die_width 200.0
# The outline was fixed at RTL freeze from that target, 317 rows (199.962 x
# 87.750 um), and later RTL keeps it.
set outline_rows 317
set core_margin 1.08
set macro_halo 2.0
set sram_south_gap 2.16
set tap_distance 25

# Pins
set north_layers {M3 M5}
set side_layers {M4}

# Scan
set scan_chains {0 1 2 3}

# Placement
set place_density 0.64
