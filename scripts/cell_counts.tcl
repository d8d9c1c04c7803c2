# Cells of a routed level by kind, beside the synthesis count, and the hold
# buffers by the mode that needs them and by where they end

set level $::env(LEVEL)
set report_file $::env(REPORT)
set lines {}
proc say {line} {
    global lines
    lappend lines $line
    puts $line
}
proc stop {message} {
    puts "FAIL cell_counts: $message"
    exit 1
}

foreach name {DATABASE SPEF SYNTH_NETLIST SDC SHIFT_SDC LIBERTY_FILES FAST_LIBERTY_FILES} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "the environment gives no $name"
    }
}
foreach file [list $::env(DATABASE) $::env(SPEF) $::env(SYNTH_NETLIST) $::env(SDC) $::env(SHIFT_SDC)] {
    if {![file readable $file] || [file size $file] == 0} {
        stop "missing or empty: $file"
    }
}

# Synthesis count
# Every instance line of the netlist names a library cell, an SRAM or the
# slice, followed by the instance name and its pin list.
set channel [open $::env(SYNTH_NETLIST)]
set synth_cells 0
set synth_macros 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+)\s+\S+\s*\($} $line -> cell] && $cell ni {module input output wire}} {
        if {[string match *_ASAP7_75t_* $cell]} {
            incr synth_cells
        } elseif {[string match fakeram* $cell] || $cell eq "b2c_slice"} {
            incr synth_macros
        }
    }
}
close $channel
if {$synth_cells == 0} {
    stop "no library cell found in $::env(SYNTH_NETLIST)"
}

# Routed cells by kind
read_db $::env(DATABASE)
foreach lib [lsort -unique [concat $::env(LIBERTY_FILES) $::env(FAST_LIBERTY_FILES)]] {
    read_liberty $lib
}
set block [ord::get_db_block]
set kinds {
    fill       {master {FILLER* DECAP*}}
    tap        {master {TAPCELL*}}
    tie        {master {TIE*}}
    tree       {name {clkbuf_* clkload* clock_port* trunk_* scan_clk_port* clone_*}}
    hold       {name {hold*}}
    lockup     {name {scan_lockup_*}}
    port       {name {input* output*}}
    repair     {name {rebuffer* load_slew* fanout* wire* max_cap* max_length* split* remap* gate_clone* sizeup* buffer*}}
}
set order {tree hold port repair lockup tie tap fill}
set count [dict create]
foreach kind [concat $order synthesis macro] {
    dict set count $kind 0
}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master getType] eq "BLOCK"} {
        dict incr count macro
        continue
    }
    if {[string match SDF* $cell]} {
        incr scan_flops
    }
    set found synthesis
    foreach kind $order {
        lassign [dict get $kinds $kind] field patterns
        set subject [expr {$field eq "master" ? $cell : $name}]
        foreach pattern $patterns {
            if {[string match $pattern $subject]} {
                set found $kind
                break
            }
        }
        if {$found ne "synthesis"} {
            break
        }
    }
    dict incr count $found
}
set logic 0
foreach kind [concat synthesis $order] {
    if {$kind ni {tap fill}} {
        incr logic [dict get $count $kind]
    }
}
say "$level cells"
say [format "%-44s %8d" "synthesis, library cells" $synth_cells]
say [format "%-44s %8d" "routed, library cells without taps and fill" $logic]
foreach {kind label} {
    synthesis "  from synthesis (scan flops swapped in place)"
    tree      "  clock tree, trunks and clock port buffers"
    hold      "  hold buffers"
    port      "  port buffers"
    repair    "  repair buffers and resized copies"
    lockup    "  scan lockup latches"
    tie       "  tie cells"
    tap       "taps"
    fill      "fill and decap"
    macro     "SRAMs and slices"
} {
    say [format "%-44s %8d" $label [dict get $count $kind]]
}
say [format "%-44s %8d" "scan flops among them" $scan_flops]

# Hold buffers by mode and end
# Each chain of hold buffers is followed to the pins it ends at. The worst
# hold path through the chain is found in each mode at both corners, and the
# delay of all the hold buffers on that path is taken off its slack: where the
# slack would then be negative, that mode needs the chain. A chain that no
# mode needs sits on paths that meet hold on the routed wires without any hold
# buffer.
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach {mode sdc} [list func $::env(SDC) shift $::env(SHIFT_SDC)] {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(LIBERTY_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBERTY_FILES)
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
}
set_mode func

proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}
set chains {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set head 1
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
            set head 0
        }
    }
    if {!$head} {
        continue
    }
    set members {}
    set ends {}
    set stack [list $inst]
    while {[llength $stack]} {
        set member [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        lappend members $member
        set net [[$member findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[is_hold [$iterm getInst]]} {
                lappend stack [$iterm getInst]
            } else {
                lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            lappend ends [$bterm getName]
        }
    }
    lappend chains [list $members $ends]
}

proc end_kind {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return "output port"
    }
    set cell [get_property [get_property $pin instance] ref_name]
    set port [get_property $pin lib_pin_name]
    if {[string match fakeram* $cell]} {
        return "SRAM input"
    }
    if {$cell eq "b2c_slice"} {
        return "slice input"
    }
    if {[string match SDF* $cell] || [string match DFF* $cell] || [string match ICG* $cell] || [string match DLL* $cell]} {
        return [expr {$port eq "SI" ? "scan input" : "register data input"}]
    }
    return "logic to an output or a register"
}

# The delay that hold buffers add on a path: every step into or through a
# hold buffer. Chains in series on one path are taken together, since each
# alone may look spare while the path needs them all.
proc hold_delay {path} {
    set total 0.0
    set previous ""
    foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        set instance [get_property $pin instance]
        if {$previous ne "" && $instance ne "" && [string match hold* [get_name $instance]]} {
            set total [expr {$total + $arrival - $previous}]
        }
        set previous $arrival
    }
    return $total
}

set by_mode [dict create]
set by_end [dict create]
foreach chain $chains {
    lassign $chain members ends
    set size [llength $members]
    set head [get_pins "[[lindex $members 0] getName]/A"]
    set needs {}
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set paths [find_timing_paths -path_delay min -through $head -scenes ${mode}_$corner \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                continue
            }
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            set delay [hold_delay $path]
            if {$slack eq "" || $delay eq "" || $slack > 1e6} {
                continue
            }
            if {$slack - $delay < 0 && $mode ni $needs} {
                lappend needs $mode
            }
        }
    }
    set key [expr {[llength $needs] == 2 ? "both modes" : [llength $needs] == 1 ? "[lindex $needs 0] mode only" : "neither mode"}]
    dict incr by_mode $key $size
    dict incr by_end [end_kind [lindex $ends 0]] $size
}
say ""
say "hold buffers by the mode that needs them (hold slack without the hold buffers on their path below zero at SS or FF)"
foreach key {"func mode only" "shift mode only" "both modes" "neither mode"} {
    say [format "  %-42s %8d" $key [expr {[dict exists $by_mode $key] ? [dict get $by_mode $key] : 0}]]
}
say "hold buffers by the pin their chain ends at"
dict for {key value} $by_end {
    say [format "  %-42s %8d" $key $value]
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
exit 0
