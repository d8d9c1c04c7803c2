# Slice abstract for the top
# Every layer that the slice uses is blocked over its whole area, so the top
# routes over it only on M7 and reaches it only at its pins.

read_db $::env(BUILD_DIR)/placed.odb
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/b2c_slice.lef
