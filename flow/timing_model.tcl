# Timing model of a hardened level at one corner in one mode
# The model is written from a copy of the constraints without
# set_driving_cell, because the driver's delay would otherwise be counted into
# every arc of the model. DATABASE and VIEWS_DIR default to the placed slice
# and its folder, where wires are estimated from placement and clocks are
# ideal. Given SPEF, the level is routed: its extracted wires are read before
# the constraints, so that the port delays count from the mean clock arrival
# over the built tree.

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$::env(BUILD_DIR)/placed.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $::env(BUILD_DIR)}]
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]

read_db $database
source flow/platform.tcl

file mkdir $views_dir
set view $::env(MODE)_$::env(CORNER)
set model_sdc $views_dir/model_$view.sdc
set in [open $::env(SDC)]
set out [open $model_sdc w]
foreach line [split [read $in] \n] {
    if {![string match {*set_driving_cell*} $line]} {
        puts $out $line
    }
}
close $in
close $out

if {$routed} {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc $model_sdc
    estimate_parasitics -placement
}

write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) \
    $views_dir/$::env(LEVEL)_$view.lib
