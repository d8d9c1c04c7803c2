# Flat timing and clock figures of the top and its eight slices, one corner and mode a session

set passed 0
set failed 0
set lines {}

proc say {line} {
    global lines
    lappend lines $line
    puts $line
}

proc report {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        say "PASS $name: $detail"
    } else {
        incr failed
        say "FAIL $name: $detail"
    }
}

proc finish {} {
    global passed failed lines summary_file
    say "flat timing $::corner $::mode: $passed passed, $failed failed"
    if {[info exists summary_file]} {
        set out [open $summary_file w]
        puts $out [join $lines \n]
        close $out
    }
    exit [expr {$failed ? 1 : 0}]
}

proc stop {message} {
    report 0 input $message
    finish
}

proc some {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    return [join $shown ", "]
}

proc ps {value} {
    return [format %.1f $value]
}

# Limits of the specification, in ps
set limits {
    core_skew 100
    cpri_skew 100
    core_insertion 595
    cpri_insertion 595
    lane_skew 80
    lane_insertion 350
    gray_spread 300
    gray_delay 700
}

# Inputs
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "?"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flat_timing"}]
file mkdir $report_dir
set summary_file $report_dir/${corner}_${mode}.txt
file delete -force $summary_file $report_dir/${corner}_${mode}_setup.txt $report_dir/${corner}_${mode}_hold.txt

if {$corner ni {ss tt ff}} {
    stop "CORNER is '$corner', not ss, tt or ff"
}
if {$mode ni {func shift}} {
    stop "MODE is '$mode', not func or shift"
}
foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF LIBERTY_FILES TECH_LEF CELL_LEFS MACRO_LEFS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "the environment gives no $name"
    }
}
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/b2c_top.$mode.sdc"}]
set extra_sdc_files [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : {}}]
set sources [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SLICE_NETLIST) $::env(SLICE_SPEF) $sdc_file \
    $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) {*}$::env(LIBERTY_FILES) {*}$extra_sdc_files]
set missing {}
foreach file $sources {
    if {![file readable $file] || [file size $file] == 0} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    stop "missing or empty: [some $missing]"
}
say "inputs: top $::env(TOP_NETLIST) with $::env(TOP_SPEF), slices $::env(SLICE_NETLIST) with $::env(SLICE_SPEF), $sdc_file[expr {[llength $extra_sdc_files] ? " and $extra_sdc_files" : ""}]"

# Design
# read_spef -path needs the hierarchy kept, so the slices stay instances of
# their own module and the top's nets end at their pins.
if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(LIBERTY_FILES) {
        read_liberty $lib
    }
    read_verilog $::env(TOP_NETLIST)
    read_verilog $::env(SLICE_NETLIST)
    link_design -hier b2c_top
} message]} {
    stop "design: $message"
}

set slices {}
for {set number 0} {$number < 8} {incr number} {
    if {[get_cells -quiet u_slice$number] eq ""} {
        stop "the top netlist has no u_slice$number"
    }
    lappend slices u_slice$number
}
if {[catch {
    read_spef $::env(TOP_SPEF)
    foreach slice $slices {
        read_spef -path $slice $::env(SLICE_SPEF)
    }
} message]} {
    stop "parasitics: $message"
}

set annotation_file $report_dir/${corner}_${mode}_parasitics.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    report 0 parasitics "no annotation summary in $annotation_file"
} else {
    set drivers {}
    foreach line [split $annotation \n] {
        if {[string match " *" $line]} {
            lappend drivers [string trim $line]
        }
    }
    report [expr {$unannotated + $partial == 0}] parasitics \
        [expr {$unannotated + $partial ? "$unannotated drivers without parasitics and $partial partly without: [some $drivers]" : "every driver has parasitics"}]
}

# Constraints
# The port budgets count from the mean clock arrival on a built tree, taken
# over the top's own registers: the specification's rule for a top port's
# budget (specification and plan, "Timing budgets"), which the top's sign-off
# and its timing views apply, since they see each slice as one cell. In this
# flat view the slices' registers are leaf registers too, so while the
# constraints are read the register lists that the arrival helper takes (it
# has one way for OpenSTA and one for the router) leave out every register
# inside a slice.
set ::clock_tree_built 1
set register_commands {}
foreach command {::all_registers ::sta::all_registers} {
    if {[info commands $command] ne ""} {
        set original ::flat_original[llength $register_commands]
        rename $command $original
        proc $command {args} [format {own_registers %s {*}$args} $original]
        append register_commands " $command $original"
    }
}
proc own_registers {original args} {
    set found [$original {*}$args]
    if {"-clock_pins" ni $args} {
        return $found
    }
    set own {}
    foreach pin $found {
        if {![regexp {^u_slice[0-7]/} [get_full_name $pin]]} {
            lappend own $pin
        }
    }
    return $own
}
set constraint_error [catch {
    read_sdc $sdc_file
    foreach file $extra_sdc_files {
        read_sdc $file
    }
} message]
foreach {command original} $register_commands {
    rename $command {}
    rename $original $command
}
if {$constraint_error} {
    stop "constraints: $message"
}
set_propagated_clock [all_clocks]

# Slack
proc check_paths {side name file} {
    report_checks -path_delay $side -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay $side -group_path_count 20 -sort_by_slack -digits 1 -format end >> $file
    if {![file exists $file] || [file size $file] == 0} {
        report 0 $name "the path report $file is empty"
        return
    }
    set worst [sta::worst_slack_cmd $side]
    # An unconstrained design gives an infinite slack.
    if {$worst > 1e-3} {
        report 0 $name "no constrained path, see $file"
        return
    }
    set worst [sta::time_sta_ui $worst]
    set ends {}
    foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 5 -endpoint_path_count 1] {
        lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    set shown {}
    foreach end [lrange [lsort -real -index 0 $ends] 0 4] {
        lappend shown "[ps [lindex $end 0]] at [lindex $end 1]"
    }
    report [expr {$worst >= 0}] $name "worst slack [ps $worst] ps; worst endpoints [join $shown {, }]; paths in $file"
}
check_paths max setup $report_dir/${corner}_${mode}_setup.txt
check_paths min hold $report_dir/${corner}_${mode}_hold.txt

# Register clock pins
# Latencies are late arrivals of the rising edge. SRAMs, clock gates and
# dividers are no sinks of the tree and are left out.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        # The SRAM views do not mark their cells as macros, so the LEF's
        # class tells them: an SRAM's clock pin, which the tree puts ahead of
        # its registers on purpose, is no register sink.
        set master [[ord::get_db] findMaster [get_property $cell ref_name]]
        if {[get_property $cell is_macro] || ($master ne "NULL" && [$master getType] eq "BLOCK")} {
            continue
        }
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {!$drives_clock} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# Returns {count earliest latest earliest_pin latest_pin}, with latencies
# counted from the reference arrival.
proc latency_range {pins {reference 0.0}} {
    set low 1e30
    set high -1e30
    set low_pin ""
    set high_pin ""
    foreach pin $pins {
        set arrival [expr {[get_property $pin arrival_max_rise] - $reference}]
        if {$arrival < $low} {
            set low $arrival
            set low_pin [get_full_name $pin]
        }
        if {$arrival > $high} {
            set high $arrival
            set high_pin [get_full_name $pin]
        }
    }
    return [list [llength $pins] $low $high $low_pin $high_pin]
}

if {$mode ne "func"} {
    say "SKIP clock targets: the functional clocks are held low in the $mode mode, so skew, insertion and the Gray buses are measured in the func session of each corner"
} else {
    # Core and CPRI clocks, from the top's port
    foreach {clock key} {core_clk core cpri_clk cpri} {
        set sinks [clock_sinks $clock]
        if {![llength $sinks]} {
            report 0 ${key}_skew "$clock reaches no register"
            report 0 ${key}_insertion "$clock reaches no register"
            continue
        }
        lassign [latency_range $sinks] count low high low_pin high_pin
        set top_sinks {}
        set slice_sinks {}
        foreach pin $sinks {
            if {[string match u_slice* [get_full_name $pin]]} {
                lappend slice_sinks $pin
            } else {
                lappend top_sinks $pin
            }
        }
        set in_slices [llength $slice_sinks]
        foreach {level pins} [list top $top_sinks slices $slice_sinks] {
            if {[llength $pins]} {
                lassign [latency_range $pins] part_count part_low part_high
                say "INFO ${key}_latency: $clock at the $level registers from [ps $part_low] to [ps $part_high] ps"
            }
        }
        set skew [expr {$high - $low}]
        set limit [dict get $limits ${key}_skew]
        report [expr {$skew <= $limit}] ${key}_skew \
            "[ps $skew] ps over $count registers ([expr {$count - $in_slices}] top, $in_slices slices), earliest [ps $low] at $low_pin, latest [ps $high] at $high_pin, limit $limit"
        set limit [dict get $limits ${key}_insertion]
        report [expr {$high <= $limit}] ${key}_insertion "[ps $high] ps from the port to $high_pin, limit $limit"
    }

    # Lane clocks, from the slice pin
    # The hierarchical pin carries the arrival of the net's driver, so the
    # top's wire up to the pin counts into the slice's figure.
    for {set lane 0} {$lane < 8} {incr lane} {
        set clock lane_clk$lane
        set pin [get_pins -quiet u_slice$lane/lane_clk]
        set sinks [clock_sinks $clock]
        if {$pin eq "" || ![llength $sinks]} {
            report 0 lane${lane}_skew "no u_slice$lane/lane_clk pin or no register on $clock"
            report 0 lane${lane}_insertion "no u_slice$lane/lane_clk pin or no register on $clock"
            continue
        }
        set strays {}
        foreach sink $sinks {
            if {![string match u_slice$lane/* [get_full_name $sink]]} {
                lappend strays [get_full_name $sink]
            }
        }
        set reference [get_property $pin arrival_max_rise]
        lassign [latency_range $sinks $reference] count low high low_pin high_pin
        set skew [expr {$high - $low}]
        set limit [dict get $limits lane_skew]
        report [expr {$skew <= $limit}] lane${lane}_skew \
            "[ps $skew] ps over $count registers, earliest [ps $low] at $low_pin, latest [ps $high] at $high_pin, limit $limit"
        set limit [dict get $limits lane_insertion]
        report [expr {$high <= $limit && ![llength $strays]}] lane${lane}_insertion \
            "[ps $high] ps from u_slice$lane/lane_clk (at [ps $reference] ps) to $high_pin, limit $limit[expr {[llength $strays] ? ", registers outside the slice: [some $strays]" : ""}]"
    }

    # Gray pointer buses
    # Each bit goes from its launch register (FIFO.POINTER_gray[i]) straight
    # to the first stage of its synchronizer (FIFO.u_sync_POINTER_gray.stage1[i]).
    set buses {
        ingress wr 4 lane core_clk
        ingress rd 4 core_clk lane
        egress wr 5 core_clk cpri_clk
        egress rd 5 cpri_clk core_clk
    }
    foreach slice $slices {
        set lane [string range $slice end end]
        foreach {fifo pointer width launch_clock sync_clock} $buses {
            if {$launch_clock eq "lane"} {
                set launch_clock lane_clk$lane
            }
            if {$sync_clock eq "lane"} {
                set sync_clock lane_clk$lane
            }
            set bus "$slice $fifo $pointer ($launch_clock to $sync_clock)"
            set prefix $slice/u_${fifo}_fifo
            set launches {}
            foreach cell [get_cells -quiet $prefix.${pointer}_gray*] {
                if {[regexp {_gray\[(\d+)\]} [get_full_name $cell] -> bit]} {
                    dict set launches $bit [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
                }
            }
            set syncs {}
            foreach cell [get_cells -quiet $prefix.u_sync_${pointer}_gray.stage1*] {
                if {[regexp {stage1\[(\d+)\]} [get_full_name $cell] -> bit]} {
                    dict set syncs $bit [get_pins -of_objects $cell -filter "lib_pin_name == D"]
                }
            }
            if {[dict size $launches] != $width || [dict size $syncs] != $width} {
                set found "[dict size $launches] launch and [dict size $syncs] synchronizer registers of $width bits"
                report 0 gray_spread "$bus: $found"
                report 0 gray_delay "$bus: $found"
                continue
            }
            set arrivals {}
            set delays {}
            set crooked {}
            dict for {bit data} $syncs {
                set clock_pin [dict get $launches $bit]
                set starts [lmap start [get_fanin -to $data -startpoints_only -flat] {get_full_name $start}]
                if {$starts ne [list [get_full_name $clock_pin]]} {
                    lappend crooked "bit $bit from [expr {[llength $starts] ? [some $starts] : "nothing"}]"
                }
                set arrival [tcl::mathfunc::max [get_property $data arrival_max_rise] [get_property $data arrival_max_fall]]
                lappend arrivals $arrival
                lappend delays [expr {$arrival - [get_property $clock_pin arrival_max_rise]}]
            }
            set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
            set delay [tcl::mathfunc::max {*}$delays]
            set limit [dict get $limits gray_spread]
            report [expr {$spread <= $limit}] gray_spread "$bus: [ps $spread] ps across $width bits, limit $limit"
            set limit [dict get $limits gray_delay]
            report [expr {$delay <= $limit && ![llength $crooked]}] gray_delay \
                "$bus: [ps $delay] ps from the launch clock pin, limit $limit[expr {[llength $crooked] ? ", not straight: [some $crooked]" : ""}]"
        }
    }
}

# Clock slew
# A limit counts only where the SDC sets one on clock paths. Each such line
# is read here, and a line this script cannot read fails.
set slew_limits {}
set unread {}
foreach file [concat [list $sdc_file] $extra_sdc_files] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
        set line [string trim $line]
        if {![string match set_max_transition* $line] || [string first -clock_path $line] < 0} {
            continue
        }
        if {[regexp {^set_max_transition\s+(?:-\S+\s+)*?(-clock_path\s+)(?:-\S+\s+)*([0-9.]+)\s+(\[(all_clocks|get_clocks\s+([^\]]+))\])\s*$} \
                $line -> flag value object command names]} {
            set clocks [expr {$command eq "all_clocks" ? [all_clocks] : [get_clocks -quiet [string trim $names "\{\} "]]}]
            if {![llength $clocks]} {
                lappend unread $line
                continue
            }
            foreach clock $clocks {
                set name [get_name $clock]
                if {![dict exists $slew_limits $name] || $value < [dict get $slew_limits $name]} {
                    dict set slew_limits $name $value
                }
            }
        } else {
            lappend unread $line
        }
    }
}
set tree_pins 0
set slice_tree_pins 0
set worst_slew -1
set worst_pin ""
set over {}
set unclocked 0
foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -of_objects $net] {
        incr tree_pins
        if {[string match u_slice* [get_full_name $pin]]} {
            incr slice_tree_pins
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        if {![dict size $slew_limits]} {
            continue
        }
        set limit ""
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {[dict exists $slew_limits $name] && ($limit eq "" || [dict get $slew_limits $name] < $limit)} {
                set limit [dict get $slew_limits $name]
            }
        }
        if {$limit ne "" && $slew > $limit} {
            lappend over "[get_full_name $pin] [ps $slew]"
        }
    }
}
if {!$tree_pins} {
    report 0 clock_slew "no clock tree pin found"
} elseif {[llength $unread]} {
    report 0 clock_slew "unread clock slew limits: [some $unread]"
} elseif {![dict size $slew_limits]} {
    say "SKIP clock_slew: the SDC sets no slew limit on clock paths; worst slew [ps $worst_slew] ps at $worst_pin over $tree_pins clock tree pins ($slice_tree_pins in the slices)"
} else {
    set shown [lmap {name value} $slew_limits {string cat "$name $value"}]
    report [expr {![llength $over]}] clock_slew \
        "[llength $over] of $tree_pins clock tree pins ($slice_tree_pins in the slices) over their limit ([some $shown] ps)[expr {[llength $over] ? ": [some $over]" : ""}]; worst [ps $worst_slew] ps at $worst_pin"
}

finish
