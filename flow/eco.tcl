# ECO stage: timing repair on the routed database with its extracted wires

read_db $::env(BUILD_DIR)/route.odb
set_thread_count $::env(THREADS)

# Libraries, as in the routing stage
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
read_spef $::env(BUILD_DIR)/route.spef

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

report_scenes $report_dir/eco_before.txt

set block [ord::get_db_block]

# Buffers that drive nothing
# Moving the SRAMs' clock pins up their branches and the repairs before can
# leave buffers with no load. They are removed, and the nets that fed them are
# routed again.
set fed_nets {}
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL"} {
            lappend fed_nets [$input getName]
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        set found 1
    }
}
puts "eco: $removed buffers without a load removed"

# Hold chains on the slice's core inputs
# The tree stage repairs hold on the inputs before the trees below the root
# muxes are built again from scan_clk, so it saw up to 280 ps of hold to mend
# there that the routed slice does not have, and put four HB4 cells on each
# broadcast input. The routed slice then kept 170 ps of hold slack at FF on
# bcast_data[31], while the chain took 450 ps at SS of the path that the top
# times into the slice pin: the top missed setup there by 70 ps (layout R14's
# first run). The hold buffers straight behind each input's port buffer are
# taken out here, along each input's single-load path to its first register,
# and the repair below puts back what the routed timing needs.
if {[info exists trim_hold_inputs]} {
    set chains {}
    foreach port [get_ports $trim_hold_inputs] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        while {$net ne "NULL"} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
                break
            }
            set inst [[lindex $loads 0] getInst]
            set output [$inst findITerm Y]
            if {$output eq "NULL"} {
                break
            }
            if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend chains [$inst getName]
                lappend fed_nets [$net getName] [[$output getNet] getName]
            }
            set net [$output getNet]
        }
    }
    if {[llength $chains]} {
        remove_buffers {*}$chains
    }
    puts "eco: [llength $chains] hold buffers taken off the inputs"
}

# Clock parts balanced again on the extracted wires
# At the top each part of the core clock's registers was balanced at the tree
# stage on estimated wires, which put the parts 40 ps apart once routed (run
# R10's trials). The padding in front of each part's mux is set again here
# from the routed arrivals, and the nets around the padding are routed again.
source flow/clock_arrival.tcl
if {[file exists flow/$::env(LEVEL)/clock_trunks.tcl] && $routed_balance} {
    source flow/$::env(LEVEL)/clock_trunks.tcl
    lappend fed_nets {*}[trunk_pull_latest]
    lappend fed_nets {*}[trunk_routed_balance]
}

# Cell places before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on the extracted wires
# Fill comes out first, so that new and resized cells find room.
remove_fillers
global_route -start_incremental
repair_design

# Wires over the slices
# No rows lie over a slice, so repair_design finds no place for a repeater on
# a wire along a slice's edge. The scan inputs from the west pins to the far
# slices kept 437 um of such wire with one driver: the flow read 497 ps of
# slew at input622/A, and sign-off 581 ps against the limit of 320 (layout
# R12's trial). Each load pin whose slew is over crossing_slew_limit, at the
# end of a wire longer than crossing_min_span from its driver, gets a buffer
# at the point of a row nearest the middle between the two, and the repair
# runs again.
proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc crossing_point {block x0 y0 x1 y1} {
    set mx [expr {($x0 + $x1) / 2}]
    set my [expr {($y0 + $y1) / 2}]
    set pad [expr {10 * [$block getDefUnits]}]
    set bx0 [expr {min($x0, $x1) - $pad}]
    set bx1 [expr {max($x0, $x1) + $pad}]
    set by0 [expr {min($y0, $y1) - $pad}]
    set by1 [expr {max($y0, $y1) + $pad}]
    set best {}
    set best_distance 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rx0 [expr {max([$box xMin], $bx0)}]
        set rx1 [expr {min([$box xMax], $bx1)}]
        set ry0 [expr {max([$box yMin], $by0)}]
        set ry1 [expr {min([$box yMax], $by1)}]
        if {$rx0 > $rx1 || $ry0 > $ry1} {
            continue
        }
        set px [expr {min(max($mx, $rx0), $rx1)}]
        set py [expr {min(max($my, $ry0), $ry1)}]
        set distance [expr {abs($px - $mx) + abs($py - $my)}]
        if {$best eq {} || $distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    return $best
}

proc buffer_crossings {block limit min_span_um cell} {
    set dbu [$block getDefUnits]
    set min_span [expr {$min_span_um * $dbu}]
    set loads {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL" || [$wire getLength] < $min_span} {
            continue
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [pin_point $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set box [$bterm getBBox]
                set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {$driver eq {}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [pin_point $iterm]
            set span [expr {abs([lindex $load 0] - [lindex $driver 0]) + abs([lindex $load 1] - [lindex $driver 1])}]
            if {$span >= $min_span} {
                lappend loads [list [$iterm getName] $driver $load $span]
            }
        }
    }
    set added 0
    foreach entry $loads {
        lassign $entry name driver load span
        set pin [get_pins $name]
        set slew [get_property $pin slew_max]
        if {$slew <= $limit} {
            continue
        }
        set point [crossing_point $block {*}$driver {*}$load]
        if {$point eq {}} {
            continue
        }
        set x [expr {[lindex $point 0] / double($dbu)}]
        set y [expr {[lindex $point 1] / double($dbu)}]
        insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] -buffer_name crossing
        puts [format "eco: %s, %.0f ps at the end of %.0f um, buffered at %.1f %.1f" $name $slew [expr {$span / double($dbu)}] $x $y]
        incr added
    }
    return $added
}

if {[info exists crossing_slew_limit]} {
    set added [buffer_crossings $block $crossing_slew_limit $crossing_min_span $crossing_buffer]
    puts "eco: $added buffers on wires over the slices"
    if {$added > 0} {
        repair_design
    }
}
repair_timing -setup -setup_margin $setup_margin
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $delay_cells

# Trees of the inputs held by case analysis
# Every mode holds these constant, so no repair times their buffer trees, and
# delay cells had come to drive them: sign-off read 352 ps of slew at SS, over
# the 320 ps limit, on a branch of scan_en's tree that a chain of delay cells
# drove (run R7, S12), and in the slice of R10 on test_mode's tree, 514 ps at
# 42 pins. Delay cells in these trees, inverters passed, become plain buffers.
# A level lists the inputs for this step in case_tree_inputs, or else in
# case_held_inputs.
if {![info exists case_tree_inputs] && [info exists case_held_inputs]} {
    set case_tree_inputs $case_held_inputs
}
if {[info exists case_tree_inputs]} {
    set swapped 0
    set seen [dict create]
    set stack {}
    foreach port [get_ports $case_tree_inputs] {
        lappend stack [[$block findBTerm [get_full_name $port]] getNet]
    }
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|INV)} $cell]} {
                continue
            }
            if {[string match HB* $cell]} {
                replace_cell [get_cells [$inst getName]] $case_tree_buffer
                incr swapped
            }
            lappend stack [[$inst findITerm Y] getNet]
        }
    }
    puts "eco: $swapped delay cells in the case-held inputs' trees made buffers"
}
detailed_placement

# Wires of every net at a new, moved or resized cell are taken up, so that the
# router lays them again to the cells' present pins.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name $fed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# Fill and routing of the changed nets
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells $filler_cells $::env(BUILD_DIR)/final.v

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
read_spef $::env(BUILD_DIR)/final.spef
report_stage eco
report_design_area >> $report_dir/eco_summary.txt
