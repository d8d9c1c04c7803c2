# Slice timing model at one corner
# The model is written from a copy of the constraints without
# set_driving_cell, because the driver's delay would otherwise be counted into
# every arc of the model.

read_db $::env(BUILD_DIR)/placed.odb
source flow/platform.tcl

set model_sdc $::env(BUILD_DIR)/model_$::env(CORNER).sdc
set in [open $::env(SDC)]
set out [open $model_sdc w]
foreach line [split [read $in] \n] {
    if {![string match {*set_driving_cell*} $line]} {
        puts $out $line
    }
}
close $in
close $out
read_sdc $model_sdc

estimate_parasitics -placement
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) \
    $::env(BUILD_DIR)/$::env(LEVEL)_$::env(CORNER).lib
