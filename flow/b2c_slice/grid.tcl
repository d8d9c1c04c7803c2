# Slice power grid, up to M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows and straps
# M5 straps stand twice as far apart as the M6 ones, because M5 is one of the
# two vertical layers that the slice's wires crowd.
# The M6 straps are the slice's supply pins, where the top lands its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM, whose M4 supply bars join the M5 straps that cross it
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
