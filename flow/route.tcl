# Routing stage: global route, repair on its wires, fill, detailed route

read_db $::env(BUILD_DIR)/cts.odb
set_thread_count $::env(THREADS)

# Libraries, as in the clock tree stage
set slow_libraries $::env(LIBERTY_FILES)
set fast_libraries $::env(FAST_LIBERTY_FILES)
foreach lib $slow_libraries {
    read_liberty $lib
}
foreach lib $fast_libraries {
    if {$lib ni $slow_libraries} {
        read_liberty $lib
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/cts_settings.tcl

# Modes and scenes
# Each mode has its scenes before its SDC is read, because the mean arrival
# is taken over the scenes that exist at that point.
set ::clock_tree_built 1
set scenes {}
foreach {mode sdc} [list func $::env(SDC) shift $::env(SHIFT_SDC)] {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
    lappend scenes ${mode}_slow ${mode}_fast
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
}
source flow/margins.tcl
set_mode func
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

proc report_scenes {file} {
    global scenes
    set summary [open $file w]
    foreach name $scenes {
        set scene [sta::find_scene $name]
        foreach {check side} {setup max hold min} {
            puts $summary [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $name $check \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    close $summary
}

proc report_stage {stage} {
    global report_dir scenes
    foreach scene $scenes {
        set file $report_dir/${stage}_setup_$scene.txt
        report_checks -path_delay max -scenes $scene -fields {slew cap fanout} > $file
        report_checks -path_delay max -scenes $scene -group_path_count 50 -sort_by_slack -format end >> $file
        set file $report_dir/${stage}_hold_$scene.txt
        report_checks -path_delay min -scenes $scene -fields {slew cap fanout} > $file
        report_checks -path_delay min -scenes $scene -group_path_count 50 -sort_by_slack -format end >> $file
    }
    report_scenes $report_dir/${stage}_summary.txt
    report_clock_skew > $report_dir/${stage}_skew.txt
    report_clock_skew -hold >> $report_dir/${stage}_skew.txt
    report_clock_latency > $report_dir/${stage}_latency.txt
    report_check_types -max_slew -max_capacitance -max_fanout > $report_dir/${stage}_limits.txt
}

# Global route
# A route that overflows stops here. GLOBAL_ROUTE_ARGS can pass
# -allow_congestion for a trial run through the later steps.
set global_route_options {}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} {
    set global_route_options $::env(GLOBAL_ROUTE_ARGS)
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $route_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt -verbose {*}$global_route_options
estimate_parasitics -global_routing
report_scenes $report_dir/global_route_before_repair.txt

# Repair on global routes
# Cells that the repairs add or move are routed again when each incremental
# session ends.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin

# Hold repair alone may take the kit's delay cells (HB1 to HB4), which the
# pattern for weak cells bars elsewhere. Each gives the delay of several small
# buffers. Left free for the other repairs, they were also used as ordinary
# buffers and drove the clock gates' test enables at 490 ps of slew.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_timing.rpt

estimate_parasitics -global_routing
report_stage global_route

# Fill
# Decap and filler cells go in before detailed routing, because cells added
# after it can break the spacing to wires already there.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Detailed route
set detailed_route_options {}
if {[info exists ::env(DETAILED_ROUTE_ARGS)]} {
    set detailed_route_options $::env(DETAILED_ROUTE_ARGS)
}
detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1 {*}$detailed_route_options

# The database is written before extraction, which drops the router's
# patches. The ECO stage reads it with the extracted wires.
write_db $::env(BUILD_DIR)/route.odb

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/route.spef
read_spef $::env(BUILD_DIR)/route.spef
report_stage route
report_design_area >> $report_dir/route_summary.txt
