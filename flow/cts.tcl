# Clock tree stage: trees, port budgets on the built tree, repair in both modes

read_db $::env(BUILD_DIR)/placed.odb
set_thread_count $::env(THREADS)

# Libraries
# The SRAM views are in both lists. They have only the typical corner, which
# the SDC derates.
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

source flow/clock_arrival.tcl

# Clock trunks built by hand, where the level has them
set trunk_ports {}
if {[file exists flow/$::env(LEVEL)/clock_trunks.tcl]} {
    source flow/$::env(LEVEL)/clock_trunks.tcl
}

# Functional mode at both corners
read_sdc -mode func $::env(SDC)
define_scene func_slow -mode func -liberty $slow_libraries
define_scene func_fast -mode func -liberty $fast_libraries
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Scan clock port buffer
# buffer_ports leaves out inputs under case analysis, and scan_clk is held low
# in the functional mode, so its port buffer goes in here.
insert_buffer -net scan_clk -buffer_cell $::env(PORT_BUFFER) \
    -buffer_name scan_clk_port -net_name scan_clk_port
set scan_clk_buffer [[lindex [[[[ord::get_db_block] findBTerm scan_clk] getNet] getITerms] 0] getInst]
set scan_clk_net [[[$scan_clk_buffer findITerm Y] getNet] getName]

# Pins that a trunk will feed stay off the trees
set trunk_pins [dict create]
foreach port $trunk_ports {
    dict set trunk_pins $port [trunk_disconnect $port]
}

# Root muxes fed straight from their pins
# Where a functional clock's pin feeds nothing but its root mux, which stands
# beside the pin, the builder would still put a root and a leaf buffer on that
# short net: 45 ps in the slice. The mux's pins leave the net while the trees
# are built, the shift mode's pass builds the trees below the muxes from
# scan_clk, and the pins go back on their port's net, behind one buffer,
# after it.
set direct_feeds {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_full_name $source] in $trunk_ports} {
            continue
        }
        set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
        set loads [$net getITerms]
        set cells {}
        foreach iterm $loads {
            if {[$iterm getInst] ni $cells} {
                lappend cells [$iterm getInst]
            }
        }
        if {[llength $cells] != 1} {
            continue
        }
        set master [[lindex $cells 0] getMaster]
        if {[$master getType] eq "BLOCK" || [$master isSequential]} {
            continue
        }
        foreach iterm $loads {
            $iterm disconnect
        }
        lappend direct_feeds [list $net $loads]
    }
}

# Trees
# Each clock gets its tree from its port through its root mux. Options that
# belong to the router's own tree builder come from the tool settings.
set tree_options {}
if {[info exists ::env(CTS_TOOL_ARGS)]} {
    set tree_options $::env(CTS_TOOL_ARGS)
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_options
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
report_cts -out_file $report_dir/cts_tree.txt

# Modes on the built tree
# Port budgets now count from the mean clock arrival at the registers, which
# is taken over the scenes that exist when an SDC is read, so each mode gets
# its scenes first. The shift mode joins here so that hold is repaired on the
# chains and between the domains, which all run on scan_clk there.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libraries
define_scene shift_fast -mode shift -liberty $fast_libraries
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
source flow/margins.tcl
estimate_parasitics -placement

# Trees again from scan_clk
# In the shift mode scan_clk reaches every domain's tree through its clock
# mux. Building the trees again there balances the domains against each other
# below the muxes, which the functional trees leave up to 670 ps apart at the
# top, while the functional roots above the muxes stay as they are.
set_mode shift
if {$rebuild_shift_trees} {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_size $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_options
} else {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_size $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_options \
        -clk_nets [list $scan_clk_net]
}
set_mode func
estimate_parasitics -placement

# Chains below the root muxes
# The builder drives a root mux's net through a root buffer beside the mux and
# a second buffer at the far end of the wire, even where that second buffer
# drives only the clock gate and a register or two. Where a mux drives one
# builder's buffer that drives one more, the second goes and the first drives
# its loads: one level less for every register of the domain.
if {$collapse_root_chains} {
    set collapsed 0
    foreach feed $direct_feeds {
        set mux_inst [[lindex [lindex $feed 1] 0] getInst]
        set net [[$mux_inst findITerm Y] getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            continue
        }
        set first [[lindex $loads 0] getInst]
        if {![string match clkbuf* [$first getName]]} {
            continue
        }
        set first_net [[$first findITerm Y] getNet]
        set next [lmap iterm [$first_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $next] != 1} {
            continue
        }
        set second [[lindex $next 0] getInst]
        if {![string match clkbuf* [$second getName]] || ![string match BUF* [[$second getMaster] getName]]} {
            continue
        }
        set second_net [[$second findITerm Y] getNet]
        set moved [lmap iterm [$second_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        foreach iterm $moved {
            $iterm disconnect
        }
        odb::dbInst_destroy $second
        odb::dbNet_destroy $second_net
        foreach iterm $moved {
            $iterm connect $first_net
        }
        incr collapsed
    }
    puts "clock roots: $collapsed second buffers below root muxes taken out"
    estimate_parasitics -placement
}

# Each pin gets one clock buffer beside its mux, since no port may meet logic
# directly.
foreach feed $direct_feeds {
    lassign $feed net loads
    foreach iterm $loads {
        $iterm connect $net
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_port -net_name clock_port
}

# Trunks
# They come after both modes' trees and before the SRAMs' clock pins move,
# which reads the functional arrivals that the trunks give.
if {[llength $trunk_ports]} {
    foreach port $trunk_ports {
        trunk_build $port [dict get $trunk_pins $port]
    }
    estimate_parasitics -placement
}

# SRAM clocks
# An SRAM and its input registers hang below the same clock mux, so the lead
# between them is the same in both modes, whichever scene gives the arrival.
# Each SRAM's clock pin moves up its own branch to the net whose driver comes
# nearest its input registers' mean arrival less the lead. It never goes above
# the first gate or mux, which the SRAM needs. A leaf buffer left with no load
# is removed.
proc input_register_clocks {name} {
    set clocks {}
    foreach pin [get_fanin -to [get_pins $name/*_in*] -startpoints_only -flat] {
        if {[get_property $pin is_register_clock]} {
            lappend clocks $pin
        }
    }
    return $clocks
}

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}

set sram_clock_count 0
foreach inst $srams {
    set name [$inst getName]
    set input_clocks [input_register_clocks $name]
    if {![llength $input_clocks]} {
        error "SRAM $name has no input registers"
    }
    set registers [mean_arrival $input_clocks max]
    set target [expr {$registers - $sram_clock_lead}]
    set sram_pin [$inst findITerm clk]
    set leaf_net [$sram_pin getNet]
    # The nets up the branch, the leaf's first, with their drivers' arrivals
    set candidates {}
    set net $leaf_net
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            break
        }
        set driver_inst [$driver getInst]
        set driver_pin [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]]
        lappend candidates [list $net [clock_arrival $driver_pin max]]
        if {![string match BUF* [[$driver_inst getMaster] getName]]} {
            break
        }
        set net [[$driver_inst findITerm A] getNet]
    }
    if {$sram_clock_buffer eq ""} {
        set best_net $leaf_net
        set best_gap 1e9
        foreach candidate $candidates {
            lassign $candidate net arrival
            set gap [expr {abs($arrival - $target)}]
            if {$gap < $best_gap} {
                set best_net $net
                set best_gap $gap
            }
        }
        if {$best_net ne $leaf_net} {
            $sram_pin disconnect
            $sram_pin connect $best_net
        }
    } else {
        # The SRAM's own buffer beside the driver of the net that it moves
        # to, which then carries one buffer input and a short wire, not the
        # SRAM's pin and the wire to it: at the SRAM's side the wire loaded
        # the tree's upper nets (trial at the tree stage). The first net up
        # the branch that the estimate puts early enough is tried, and the
        # buffer goes one net further up while the measured lead falls short
        # by more than 15 ps.
        set master [[ord::get_db] findMaster $sram_clock_buffer]
        set buffer [odb::dbInst_create $block $master sram_clock_[incr sram_clock_count]]
        $buffer setPlacementStatus PLACED
        set own [odb::dbNet_create $block sram_clock_${sram_clock_count}_net]
        $own setSigType CLOCK
        $sram_pin disconnect
        [$buffer findITerm Y] connect $own
        $sram_pin connect $own
        set index 0
        for {set i 0} {$i < [llength $candidates]} {incr i} {
            set index $i
            if {[lindex $candidates $i 1] + $sram_clock_buffer_delay <= $target} {
                break
            }
        }
        set input [$buffer findITerm A]
        while {1} {
            set net [lindex $candidates $index 0]
            lassign [[[$net getFirstOutput] getInst] getLocation] x y
            $buffer setLocation $x $y
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            set lead [expr {$registers - [clock_arrival [get_pins $name/clk] max]}]
            if {$lead >= $sram_clock_lead - 15.0 || $index == [llength $candidates] - 1} {
                break
            }
            incr index
        }
        set best_net [lindex $candidates $index 0]
    }
    if {$best_net ne $leaf_net && [llength [$leaf_net getITerms]] == 1} {
        odb::dbInst_destroy [[$leaf_net getFirstOutput] getInst]
        odb::dbNet_destroy $leaf_net
    }
}
estimate_parasitics -placement

# The top's registers delayed to the slices' latency
if {[llength $trunk_ports]} {
    foreach port $trunk_ports {
        trunk_pad $port [dict get $trunk_pins $port]
    }
    trunk_finish
}

set report [open $report_dir/cts_sram.txt w]
puts $report [format "%-60s %8s %8s %8s %8s %8s %8s" SRAM "reg max" "SRAM max" "lead" "reg min" "SRAM min" "lead"]
foreach inst $srams {
    set name [$inst getName]
    set input_clocks [input_register_clocks $name]
    set line [format "%-60s" $name]
    foreach side {max min} {
        set registers [mean_arrival $input_clocks $side]
        set sram [clock_arrival [get_pins $name/clk] $side]
        append line [format " %8.1f %8.1f %8.1f" $registers $sram [expr {$registers - $sram}]]
    }
    puts $report $line
}
close $report

set scenes {func_slow func_fast shift_slow shift_fast}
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
report_scenes $report_dir/cts_before_repair.txt


# Repair
repair_design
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
check_placement -verbose

# Supplies of the cells added here
global_connect

# Reports
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.txt
report_clock_skew -hold >> $report_dir/cts_skew.txt
report_clock_latency > $report_dir/cts_latency.txt
foreach scene $scenes {
    set file $report_dir/cts_setup_$scene.txt
    report_checks -path_delay max -scenes $scene -fields {slew cap fanout} > $file
    report_checks -path_delay max -scenes $scene -group_path_count 50 -sort_by_slack -format end >> $file
    set file $report_dir/cts_hold_$scene.txt
    report_checks -path_delay min -scenes $scene -fields {slew cap fanout} > $file
    report_checks -path_delay min -scenes $scene -group_path_count 50 -sort_by_slack -format end >> $file
}
report_scenes $report_dir/cts_summary.txt
report_design_area >> $report_dir/cts_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout > $report_dir/cts_limits.txt

write_db $::env(BUILD_DIR)/cts.odb
