# Placement stage: global placement, scan chains, detailed placement

read_db $::env(BUILD_DIR)/grid.odb
source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
read_sdc $::env(SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock nets stay out of repair before the tree
# Timing-driven placement and repair take a clock net for data where the
# constraints read here give it no clock: at the top they strung 63 buffers,
# up to 33 deep, on scan_clk, which the functional mode holds low. In the
# shift mode that put the top's own registers 1.2 ns behind the slices' (run
# R5). The tree builder buffers these nets itself, so every clock port's net
# and scan_clk's are kept from placement's and repair's buffers.
set clock_port_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_port_nets [get_full_name $source]
    }
}
if {[get_ports -quiet scan_clk] ne ""} {
    lappend clock_port_nets scan_clk
}
set clock_port_nets [get_nets [lmap port [lsort -unique $clock_port_nets] {
    [[[ord::get_db_block] findBTerm $port] getNet] getName
}]]
set_dont_touch $clock_port_nets

global_placement -timing_driven -density $place_density
source flow/scan_stitch.tcl

# Clock roots beside their pins
# Each functional clock enters through its root mux. Global placement pulls
# the muxes to the scan clock's pin, which all of them share, so that the
# slice's core clock crossed the slice to its mux and back, 81 um and 72 ps
# before the mux. Each mux moves beside its functional clock's pin, and
# legalization below puts it on a free site. The tree builder itself places
# the clock gates behind a mux at the middle of their loads.
proc clock_root_place {port_name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} {
        error "place: no port $port_name"
    }
    set port_box [$port getBBox]
    set core [$block getCoreArea]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set x [expr {min(max([$port_box xCenter], [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max([$port_box yCenter], [$core yMin] + $margin), [$core yMax] - $margin)}]
    set moved {}
    foreach load [[$port getNet] getITerms] {
        set mux [$load getInst]
        set master [$mux getMaster]
        if {[$mux getName] in $moved || [$master getType] eq "BLOCK" || [$master isSequential]
            || [string match BUF* [$master getName]]} {
            continue
        }
        $mux setLocation $x $y
        $mux setPlacementStatus PLACED
        lappend moved [$mux getName]
    }
    puts "place: beside $port_name: [join $moved {, }]"
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        clock_root_place [get_full_name $source]
    }
}
estimate_parasitics -placement


# scan_en and test_mode are constant under case analysis in every mode's
# constraints, and repair passes constant nets by. Lifting the case analysis
# for this repair gives them buffer trees; without them the clock gates' test
# enables had slews of 460 ps against the kit's 320 ps.
unset_case_analysis [get_ports {scan_en test_mode}]
if {[info exists case_held_inputs]} {
    unset_case_analysis [get_ports $case_held_inputs]
}

# Nets of more than 16 loads get buffer trees here. Left to timing repair,
# the symbol ports' 256-way read selects became chains of 30 buffers, 330 ps
# over the period.
set_max_fanout 16 [current_design]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[info exists case_held_inputs]} {
    set_case_analysis 0 [get_ports $case_held_inputs]
}

# Setup repair before the tree, on ideal clocks, so that placed timing shows
# what the RTL and the floorplan give and not what a later step will mend.
repair_timing -setup -setup_margin 0
unset_dont_touch $clock_port_nets
detailed_placement
check_placement -verbose

# Supplies of the cells added here
global_connect
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 4]"
}

# Reports
estimate_parasitics -placement
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
report_checks -path_delay max -fields {slew cap fanout} > $report_dir/place_setup.txt
report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end >> $report_dir/place_setup.txt
report_worst_slack -max -digits 1 > $report_dir/place_summary.txt
report_tns -digits 1 >> $report_dir/place_summary.txt
report_design_area >> $report_dir/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout > $report_dir/place_limits.txt
report_cell_usage > $report_dir/place_cells.txt

write_db $::env(BUILD_DIR)/placed.odb
write_def $::env(BUILD_DIR)/placed.def
