# Floorplan stage: die, rows, macros, pins, taps and scan flops

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
source flow/platform.tcl

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)

source flow/scan_swap.tcl

# Port buffers come before the outline is sized, so that the utilization
# target counts them.
buffer_ports

# Die, rows and tracks
source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/floorplan.tcl
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
align_tracks

source flow/$::env(LEVEL)/macros.tcl
source flow/$::env(LEVEL)/pins.tcl

# Taps
# Each tap reaches 12.5 um either way along its row, well inside the kit's
# 30 um, and every row piece beside a macro gets its own pair of end taps.
tapcell -distance $tap_distance \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(BUILD_DIR)/floorplan.odb
