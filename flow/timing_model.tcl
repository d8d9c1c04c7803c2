# Timing model of a hardened level at one corner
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

# Model constraints
# One model carries both modes. The functional file gives the functional
# clocks and their port delays; the shift file, where it is given, adds
# scan_clk and its port delays. Case analysis is left out, so that each clock
# reaches every register through its root mux, and the two groups of clocks
# are exclusive, as the muxes make them. Each port then has arcs against its
# functional clock and against scan_clk, and scan_clk has the latency of the
# slice's shift trees.
set model_sdc $views_dir/model_$::env(CORNER).sdc
set out [open $model_sdc w]
proc copy_sdc {out file shift} {
    set in [open $file]
    set text [read $in]
    close $in
    puts $out "# from $file"
    foreach line [split $text \n] {
        if {[string match {*set_driving_cell*} $line]} {
            continue
        }
        if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""
            && [regexp {^\s*set_case_analysis\s} $line]} {
            continue
        }
        if {$shift} {
            # The derates and loads are the functional file's; the port delays
            # are added beside the functional ones.
            if {[regexp {^\s*(set_timing_derate|set_load|source)\s} $line]} {
                continue
            }
            regsub {^(\s*set_(input|output)_delay)\s} $line {\1 -add_delay } line
        }
        puts $out $line
    }
}
copy_sdc $out $::env(SDC) 0
if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
    copy_sdc $out $::env(SHIFT_SDC) 1
    puts $out {set functional_clocks {}}
    puts $out {foreach clock [all_clocks] {if {[get_name $clock] ne "scan_clk"} {lappend functional_clocks $clock}}}
    puts $out {set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group $functional_clocks}
}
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
    $views_dir/$::env(LEVEL)_$::env(CORNER).lib
