# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows and straps
# The M7 straps run over the whole die and are the top's supply pins. The
# M6-M7 vias are cut at 0.34 x 0.08 um, because the default via arrays there
# break the V6 spacing rule.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs and slices
# An SRAM's M4 supply bars join the M5 straps that cross it, and a slice's M6
# straps, its supply pins, join the M7 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

define_pdn_grid -name slice -voltage_domains CORE -macro -cells {b2c_slice} -halo 0
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
