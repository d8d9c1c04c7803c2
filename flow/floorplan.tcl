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
source flow/$::env(LEVEL)/settings.tcl

# Port buffers come before the outline is sized, so that the utilization
# target counts them. Port buffering passes inputs under case analysis by, so
# a level's listed test inputs have it lifted for this step.
if {[info exists case_held_inputs]} {
    unset_case_analysis [get_ports $case_held_inputs]
}
buffer_ports
if {[info exists case_held_inputs]} {
    set_case_analysis 0 [get_ports $case_held_inputs]
}

# Die, rows and tracks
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
