# Converter top: clock trunks to the slices and the top's registers, built by
# hand
#
# core_clk enters at the south centre and cpri_clk at the north centre. Each
# reaches the eight slices' clock pins through a trunk built here, on a
# non-default rule of wide, spaced wires on M6 and M7. The root mux of each
# clock moves to the middle of the slice pins, where the trunk's first leg
# ends, and takes a branch there. core_clk's root mux is also copied once for
# each part of the die (see "The top's registers by part" below), and each
# copy takes a branch from the nearest point of the trunk. The stock builder
# had put the slice pins on the same tree as the top's 14,000 registers (R3,
# 1,007 ps from the port at the slow corner), and then, below one mux in the
# middle, the top's registers 14 levels deep (R9, 734.5 ps).
#
# The trunk is an H-tree over the slice pins: the pins are split in halves
# along their wider spread, each half gets a branch buffer where it leaves,
# and repeaters stand along each leg at most trunk_hop apart, longer axis
# first. Equal legs at each level keep the eight pins within a few
# picoseconds of each other. The parts of the top are balanced against each
# other, and then the two sides are matched: buffers go in front of the
# slice pins or of the root muxes until the mean arrival at the slices'
# registers (the arrival at a slice pin plus the slice's internal latency
# from its timing view) comes from 15 ps before to trunk_slice_late after
# trunk_slice_delay past the mean arrival at the top's registers.
#
# cts.tcl calls trunk_disconnect before the trees, trunk_build after them,
# and trunk_pad once the SRAMs' clock pins have moved, for each port in
# trunk_ports, and trunk_finish last.

set trunk_ports {core_clk cpri_clk}
# Clock inverters (CKINVDCx20, in pairs) in place of these buffers made the
# trunk 50 ps slower at the slow corner in a trial.
set trunk_buffer BUFx16f_ASAP7_75t_L
# A hop of 220 um on the rule gave the slice pins 224.9 ps at the tree stage,
# against 278.2 ps at 150 um; 300 um gave the same for core_clk.
set trunk_hop 220.0
# Non-default rule of the trunk's wires on M6 and M7: the next width that the
# layers allow (0.160 um, five times the default) at the spacing that the
# layers ask of a wide wire (um)
set trunk_rule_width 0.160
set trunk_rule_spacing 0.072
set trunk_pad_buffer BUFx4_ASAP7_75t_L
# Input ports whose first registers are moved near the mean clock arrival,
# and how far after it they are aimed (ps)
set trunk_mean_ports {slot_strobe}
set trunk_port_offset 15.0
# The slices' registers are aimed this much after the top's (ps), and may
# come from 15 ps before to trunk_slice_late after the aim. With the stock tree
# of R4b the vector broadcast into the slices missed setup by 23 ps with the
# two sides level; with the top's registers fed by part it has about 50 ps in
# hand with them level. The slices are aimed 15 ps early, for the hold of the
# top's paths into them, which sign-off reads about 60 ps worse than the flow
# (its extraction gives the trunk's wide wires the default width's
# resistance, and the slices' clock has more of them than the top's parts).
set trunk_slice_delay -15.0
set trunk_slice_late 30.0
# The slice's view gives its internal latency against the input slew. The
# trunk's last legs give slews near this value (ps).
set trunk_pin_slew 40.0

# Slice clock pins leave their port's net before the trees are built, and the
# root mux moves to the middle of the slice pins, where the trunk's first leg
# ends, so that the tree of the top's own registers starts there and not at
# the die's edge. The mux stays on the port's net, so that the builder makes
# its tree, and goes onto the trunk after. Returns the slice pins and the
# mux's pins.
proc trunk_disconnect {port_name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port_name] getNet]
    set pins {}
    set mux_pins {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "BLOCK" && ![string match fakeram* [$master getName]]} {
            lappend pins $iterm
        } else {
            lappend mux_pins $iterm
        }
    }
    if {[llength $pins] != 8} {
        error "clock trunks: $port_name reached [llength $pins] slice pins, not 8"
    }
    set muxes {}
    foreach iterm $mux_pins {
        set inst [$iterm getInst]
        if {$inst ni $muxes} {
            lappend muxes $inst
        }
    }
    if {[llength $muxes] != 1} {
        error "clock trunks: $port_name feeds [llength $muxes] cells besides the slices, not one root mux"
    }
    lassign [trunk_free_point {*}[trunk_centre $pins]] x y
    set mux [lindex $muxes 0]
    $mux setLocation [trunk_dbu $x] [trunk_dbu $y]
    $mux setPlacementStatus PLACED
    foreach iterm $pins {
        $iterm disconnect
    }
    if {$port_name in $::register_clone_ports} {
        register_clone $port_name $mux $mux_pins
    }
    return [list $pins $mux_pins]
}

# The builder's buffers between the port and the root mux are taken out.
proc trunk_unbuffer {port_name mux_pins} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port_name] getNet]
    set buffers {}
    set nets {}
    foreach iterm $mux_pins {
        lappend nets [$iterm getNet]
    }
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq $port_net} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || $driver eq ""} {
                error "clock trunks: a net to the $port_name root mux has no driver"
            }
            set inst [$driver getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                error "clock trunks: [$inst getName] stands between $port_name and its root mux"
            }
            if {$inst ni $buffers} {
                lappend buffers $inst
                lappend next [[$inst findITerm A] getNet]
            }
        }
        set nets $next
    }
    foreach inst $buffers {
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && $iterm ni $mux_pins && [$iterm getInst] ni $buffers} {
                error "clock trunks: [$inst getName] on the way to the $port_name root mux drives other cells"
            }
        }
    }
    foreach iterm $mux_pins {
        $iterm disconnect
    }
    foreach inst $buffers {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
            odb::dbNet_destroy $out
        }
    }
    return [llength $buffers]
}

proc trunk_um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc trunk_dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A point inside the core and outside every hardened block
proc trunk_free_point {x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [trunk_um [$core xMin]] + 2.0), [trunk_um [$core xMax]] - 2.0)}]
    set y [expr {min(max($y, [trunk_um [$core yMin]] + 2.0), [trunk_um [$core yMax]] - 2.0)}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK" || [string match fakeram* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [trunk_um [$box xMin]]
        set x1 [trunk_um [$box xMax]]
        set y0 [trunk_um [$box yMin]]
        set y1 [trunk_um [$box yMax]]
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            continue
        }
        set moves [list [expr {$x - $x0}] [list [expr {$x0 - 2.0}] $y] \
            [expr {$x1 - $x}] [list [expr {$x1 + 2.0}] $y] \
            [expr {$y - $y0}] [list $x [expr {$y0 - 2.0}]] \
            [expr {$y1 - $y}] [list $x [expr {$y1 + 2.0}]]]
        lassign [lindex [lsort -real -stride 2 -index 0 $moves] 1] x y
    }
    return [list $x $y]
}

set trunk_count 0

# The trunk's non-default rule, made once
proc trunk_rule {} {
    global trunk_rule_width trunk_rule_spacing
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule trunk_rule]
    if {$rule eq "NULL" || $rule eq ""} {
        create_ndr -name trunk_rule -width [list M6:M7 $trunk_rule_width] \
            -spacing [list M6:M7 $trunk_rule_spacing]
        set rule [$block findNonDefaultRule trunk_rule]
    }
    return $rule
}

# A buffer at a point, driven by a net; returns the net that it drives.
proc trunk_buffer_at {port_name net x y} {
    global trunk_buffer trunk_count
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $trunk_buffer]
    lassign [trunk_free_point $x $y] x y
    set name trunk_${port_name}_$trunk_count
    incr trunk_count
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {[trunk_dbu $x] - [$master getWidth] / 2}] \
        [expr {[trunk_dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    $out setNonDefaultRule [trunk_rule]
    [$inst findITerm Y] connect $out
    return $out
}

# Repeaters from one point to another along the longer axis first; returns
# the net that arrives at the second point.
proc trunk_leg {port_name net from to} {
    global trunk_hop
    lassign $from x0 y0
    lassign $to x1 y1
    set dx [expr {abs($x1 - $x0)}]
    set dy [expr {abs($y1 - $y0)}]
    set length [expr {$dx + $dy}]
    set hops [expr {max(1, int(ceil($length / $trunk_hop)))}]
    for {set hop 1} {$hop < $hops} {incr hop} {
        set along [expr {$length * $hop / $hops}]
        if {$dy >= $dx} {
            if {$along <= $dy} {
                set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
            } else {
                set rest [expr {$along - $dy}]
                set point [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
            }
        } else {
            if {$along <= $dx} {
                set point [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
            } else {
                set rest [expr {$along - $dx}]
                set point [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
            }
        }
        set net [trunk_buffer_at $port_name $net {*}$point]
    }
    return $net
}

proc trunk_pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [trunk_um $x] [trunk_um $y]]
}

# The H-tree below a point: the net arrives at the point, and the pins are
# split until each has its own leg.
proc trunk_tree {port_name net at pins} {
    if {[llength $pins] == 1} {
        set pin [lindex $pins 0]
        set net [trunk_leg $port_name $net $at [trunk_pin_point $pin]]
        $pin connect $net
        return
    }
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [trunk_pin_point $pin] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set ordered {}
    foreach pin $pins {
        lappend ordered [list [lindex [trunk_pin_point $pin] $axis] $pin]
    }
    set ordered [lsort -real -index 0 $ordered]
    set half [expr {[llength $ordered] / 2}]
    foreach group [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] {
        set group_pins {}
        set sx 0.0
        set sy 0.0
        foreach entry $group {
            set pin [lindex $entry 1]
            lappend group_pins $pin
            lassign [trunk_pin_point $pin] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set centre [list [expr {$sx / [llength $group_pins]}] [expr {$sy / [llength $group_pins]}]]
        # Each branch gets its own buffer where it leaves
        set branch [trunk_buffer_at $port_name $net {*}$at]
        set branch [trunk_leg $port_name $branch $at $centre]
        trunk_tree $port_name $branch $centre $group_pins
    }
}

proc trunk_centre {pins} {
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
        lassign [trunk_pin_point $pin] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
}

proc trunk_build {port_name taken} {
    lassign $taken pins mux_pins
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set box [$port getBBox]
    set start [trunk_free_point [trunk_um [$box xCenter]] [trunk_um [$box yCenter]]]
    set centre [trunk_centre $pins]
    set net [trunk_buffer_at $port_name [$port getNet] {*}$start]
    set net [trunk_leg $port_name $net $start $centre]
    # The root mux takes its own branch where the first leg ends.
    set removed [trunk_unbuffer $port_name $mux_pins]
    set mux_net [trunk_buffer_at $port_name $net {*}$centre]
    foreach iterm $mux_pins {
        $iterm connect $mux_net
    }
    trunk_tree $port_name $net $centre $pins
    puts "clock trunks: $port_name reaches [llength $pins] slice pins and the root mux, in place of $removed buffers"
    set mux [[lindex $mux_pins 0] getInst]
    set muxes [list $mux]
    if {[dict exists $::register_clones $port_name]} {
        estimate_parasitics -placement
        foreach clone [dict get $::register_clones $port_name] {
            register_tap $port_name $clone
            lappend muxes [lindex $clone 0]
            estimate_parasitics -placement
        }
    }
    estimate_parasitics -placement
    dict set ::register_muxes $port_name $muxes
}

# The latest register below a mux, through buffers and clock gates
proc register_mux_latest {mux} {
    set latest -1e9
    set nets [list [[$mux findITerm Y] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set cell [$master getName]
                if {[$master getType] eq "BLOCK"} {
                    continue
                }
                if {[string match BUF* $cell] || [string match ICG* $cell]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                } elseif {[$master isSequential]} {
                    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                    set latest [expr {max($latest, [clock_arrival $pin max])}]
                }
            }
        }
        set nets $next
    }
    return $latest
}

# Buffers in front of each mux whose registers come early, until the latest
# register below each is within the window of the latest of all
proc register_clone_balance {port_name muxes} {
    global trunk_pad_buffer register_pad_window
    set latest {}
    foreach mux $muxes {
        lappend latest [register_mux_latest $mux]
    }
    set target [tcl::mathfunc::max {*}$latest]
    puts [format "clock trunks: %s's registers below %d muxes at most %s ps" $port_name [llength $muxes] \
        [join [lmap value $latest {format %.1f $value}] {, }]]
    set added 0
    for {set round 0} {$round < 6} {incr round} {
        set padded 0
        foreach mux $muxes value $latest {
            set count [expr {int(($target - $value - $register_pad_window / 2) / 25.0)}]
            if {$value < -1e8 || $target - $value <= $register_pad_window} {
                continue
            }
            set count [expr {max(1, $count)}]
            set pins {}
            foreach iterm [$mux getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && $net ne "NULL" && [string match trunk_* [$net getName]]} {
                    lappend pins "[$mux getName]/[[$iterm getMTerm] getName]"
                }
            }
            # Beside the mux, so that the trunk's repeater still drives the
            # leg and the pads drive short wires only
            lassign [$mux getLocation] x y
            set at [list [trunk_um $x] [trunk_um $y]]
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -load_pins [get_pins $pins] -buffer_cell $trunk_pad_buffer \
                    -location $at -buffer_name regpad_$port_name -net_name trunk_regpad_$port_name
            }
            incr padded $count
        }
        if {!$padded} {
            break
        }
        incr added $padded
        estimate_parasitics -placement
        set latest {}
        foreach mux $muxes {
            lappend latest [register_mux_latest $mux]
        }
    }
    puts [format "clock trunks: %s's muxes padded with %d buffers to %.1f ps: %s" $port_name $added $target \
        [join [lmap value $latest {format %.1f $value}] {, }]]
}

# The slice's internal latency at the slow corner, from the max_clock_tree_path
# rise table of its view at the given slew
proc trunk_slice_latency {pin_name} {
    global trunk_pin_slew
    set view ""
    foreach lib $::env(LIBERTY_FILES) {
        if {[string match *b2c_slice_ss.lib $lib]} {
            set view $lib
        }
    }
    if {$view eq ""} {
        error "clock trunks: no slow view of the slice among the libraries"
    }
    set channel [open $view]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "clock trunks: $view has no pin $pin_name"
    }
    set at [string first "max_clock_tree_path" $text $start]
    if {$at < 0 || $at > [string first "pin(" $text [expr {$start + 5}]]} {
        error "clock trunks: $view gives $pin_name no max_clock_tree_path"
    }
    if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "clock trunks: no rise table for $pin_name in $view"
    }
    set template_at [string first "lu_table_template($template)" $text]
    if {$template_at < 0 || ![regexp -start $template_at {index_1\("([^"]+)"\)} $text -> index]} {
        error "clock trunks: no template $template in $view"
    }
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index]} {incr i} {
        if {[lindex $index $i] >= $trunk_pin_slew || $i == [llength $index] - 1} {
            set s0 [lindex $index [expr {$i - 1}]]
            set s1 [lindex $index $i]
            set v0 [lindex $values [expr {$i - 1}]]
            set v1 [lindex $values $i]
            return [expr {$v0 + ($v1 - $v0) * ($trunk_pin_slew - $s0) / ($s1 - $s0)}]
        }
    }
}

# Mean late arrival of a clock's rising edge at the top's own registers,
# SRAMs and slices left out
proc trunk_top_arrival {clock_name} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock_name] -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            continue
        }
        set total [expr {$total + [clock_arrival $pin max]}]
        incr count
    }
    if {!$count} {
        error "clock trunks: $clock_name reaches no register of the top"
    }
    return [expr {$total / $count}]
}

proc trunk_pad {port_name taken} {
    global trunk_pad_buffer trunk_slice_delay
    lassign $taken pins mux_pins
    # The parts first, once the SRAMs' clock buffers load their trees
    if {[dict exists $::register_muxes $port_name]} {
        register_clone_balance $port_name [dict get $::register_muxes $port_name]
    }
    set internal [trunk_slice_latency $port_name]
    set names {}
    foreach iterm $mux_pins {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set mux_pins [lsort $names]
    set slices [trunk_slice_arrival $pins $internal]
    set top [trunk_top_arrival $port_name]
    puts [format "clock trunks: %s slices' registers at %.1f ps (%.1f inside), top's at %.1f ps before padding" \
        $port_name $slices $internal $top]
    # Buffers go in front of the side that is early against the aim while
    # the next one brings the two means nearer to it.
    set added 0
    # Where the mux has copies, each gets its own buffer.
    set mux_groups [list $mux_pins]
    if {[dict exists $::register_muxes $port_name]} {
        set mux_groups {}
        foreach mux [dict get $::register_muxes $port_name] {
            set group {}
            foreach iterm [$mux getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && $net ne "NULL" && [string match trunk_* [$net getName]]} {
                    lappend group "[$mux getName]/[[$iterm getMTerm] getName]"
                }
            }
            lappend mux_groups $group
        }
    }
    # The slices' side gets a buffer in front of each slice pin, behind every
    # point of the trunk that feeds the top's registers.
    set pin_groups {}
    foreach iterm $pins {
        lappend pin_groups [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    while {![trunk_pad_met [expr {$slices - $top}]] && $added < 40} {
        set round_buffers {}
        foreach group [expr {$slices - $top > $trunk_slice_delay ? $mux_groups : $pin_groups}] {
            set loads {}
            foreach name $group {
                lappend loads [get_pins $name]
            }
            insert_buffer -load_pins $loads -buffer_cell $trunk_pad_buffer \
                -buffer_name trunk_pad_$port_name -net_name trunk_pad_$port_name
            set first [[ord::get_db_block] findITerm [get_full_name [lindex $loads 0]]]
            lappend round_buffers [[[$first getNet] getFirstOutput] getInst]
        }
        estimate_parasitics -placement
        set gap [trunk_pad_gap [expr {$slices - $top}]]
        set slices [trunk_slice_arrival $pins $internal]
        set top [trunk_top_arrival $port_name]
        incr added [llength $round_buffers]
        if {[trunk_pad_gap [expr {$slices - $top}]] >= $gap} {
            # The last round made it worse: its buffers go again.
            foreach inst $round_buffers {
                trunk_unpad $inst
            }
            incr added -[llength $round_buffers]
            estimate_parasitics -placement
            set slices [trunk_slice_arrival $pins $internal]
            set top [trunk_top_arrival $port_name]
            break
        }
    }
    puts [format "clock trunks: %s slices' registers at %.1f ps, top's at %.1f ps after %d buffers" \
        $port_name $slices $top $added]
}

# The slices' mean may come from 15 ps before the aim to trunk_slice_late
# after it; how far a difference of the means lies outside that window
proc trunk_pad_gap {difference} {
    global trunk_slice_delay trunk_slice_late
    if {$difference < $trunk_slice_delay - 15.0} {
        return [expr {$trunk_slice_delay - 15.0 - $difference}]
    }
    if {$difference > $trunk_slice_delay + $trunk_slice_late} {
        return [expr {$difference - $trunk_slice_delay - $trunk_slice_late}]
    }
    return 0.0
}

proc trunk_pad_met {difference} {
    expr {[trunk_pad_gap $difference] == 0.0}
}

# A padding buffer out again: its loads go back on its input's net.
proc trunk_unpad {inst} {
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    foreach iterm $loads {
        $iterm connect $in
    }
}

# Mean arrival at the slices' registers: at the pins, plus the slice's
# internal latency
proc trunk_slice_arrival {pins internal} {
    set total 0.0
    foreach pin $pins {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set total [expr {$total + [clock_arrival [get_pins $name] max]}]
    }
    return [expr {$total / [llength $pins] + $internal}]
}

# Input ports' first registers near the mean
# Sign-off holds the registers that a port reaches first within 5% of the
# period of the mean clock arrival at the top's registers. slot_strobe's six
# first registers sit in the middle of the slot timer on one of the tree's
# latest branches, 64 ps after the mean at SS in run R6 (S10). Each of their
# clock pins moves up its own branch, through buffers only, to the net whose
# driver comes nearest the mean plus trunk_port_offset; a leaf buffer left
# with no load is removed.
proc trunk_finish {} {
    global trunk_mean_ports trunk_port_offset
    set block [ord::get_db_block]
    set target [expr {[trunk_top_arrival core_clk] + $trunk_port_offset}]
    foreach port_name $trunk_mean_ports {
        set moved {}
        foreach pin [get_fanout -from [get_ports $port_name] -endpoints_only -flat] {
            set clock_pin [$block findITerm "[get_full_name [$pin instance]]/CLK"]
            if {$clock_pin eq "NULL"} {
                error "clock trunks: [get_full_name $pin] behind $port_name is no register with a CLK pin"
            }
            set leaf_net [$clock_pin getNet]
            set net $leaf_net
            set best_net $net
            set best_gap [expr {abs([clock_arrival [get_pins [get_full_name [$pin instance]]/CLK] max] - $target)}]
            while {1} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || $driver eq ""} {
                    break
                }
                set driver_inst [$driver getInst]
                if {![string match BUF* [[$driver_inst getMaster] getName]]} {
                    break
                }
                set net [[$driver_inst findITerm A] getNet]
                set upstream [$net getFirstOutput]
                if {$upstream eq "NULL" || $upstream eq ""} {
                    break
                }
                set arrival [clock_arrival [get_pins "[[$upstream getInst] getName]/[[$upstream getMTerm] getName]"] max]
                set gap [expr {abs($arrival - $target)}]
                if {$gap < $best_gap} {
                    set best_net $net
                    set best_gap $gap
                }
            }
            if {$best_net ne $leaf_net} {
                $clock_pin disconnect
                $clock_pin connect $best_net
                lappend moved [get_full_name [$pin instance]]
                if {[llength [$leaf_net getITerms]] == 1} {
                    odb::dbInst_destroy [[$leaf_net getFirstOutput] getInst]
                    odb::dbNet_destroy $leaf_net
                }
            }
        }
        estimate_parasitics -placement
        puts [format "clock trunks: %s's first registers aimed at %.1f ps: %d moved up their branches" \
            $port_name $target [llength $moved]]
    }
}

# The top's registers by part
# The builder's tree below one root mux in the die's middle spanned the die in
# up to 14 levels of two branches each. Before the trees, the sinks of the
# root mux's net (registers, clock gates, SRAMs) are split in halves along the
# wider spread until each part clocks at most register_clone_size registers,
# a clock gate counting for the registers behind it, and spans at most
# register_clone_span um (width and height together). With parts of 2,000
# registers, R14b's part of 1,929 reached 609 ps at SS through 11 levels where
# the others stayed below 553, and parts of 1,000 (19 of them) left the routed
# parts far enough apart that hold cells broke setup from the slices, so the
# bound sits just under that part's size. The part nearest the mux
# keeps it; each other part gets a copy of the mux at its middle with the same
# select and scan_clk inputs, its functional input open, so that the shift
# mode's pass builds each part's tree below its mux from scan_clk and balances
# the parts as it balanced the domains before. After the trunk, each copy's
# functional input is fed from the trunk's point that reaches it first, and
# buffers beside the muxes of the early parts bring every part's latest
# register within register_pad_window of the latest of all.
set register_clone_ports {core_clk}
set register_clone_size 1900
set register_clone_span 500.0
# How fast the trunk's wire is, to pick the nearest point (ps a um)
set register_tap_rate 0.30
set register_pad_window 12.0
# Latest part on the routed wires (ps, um), for trunk_pull_latest
set insertion_aim 588.0
set pull_chain_span 5.0
set register_clones [dict create]
set register_muxes [dict create]

# A point inside the core and outside every block, SRAMs included
proc register_free_point {x y} {
    set block [ord::get_db_block]
    lassign [trunk_free_point $x $y] x y
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set box [$inst getBBox]
        set x0 [trunk_um [$box xMin]]
        set x1 [trunk_um [$box xMax]]
        set y0 [trunk_um [$box yMin]]
        set y1 [trunk_um [$box yMax]]
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            continue
        }
        set moves [list [expr {$x - $x0}] [list [expr {$x0 - 1.0}] $y] \
            [expr {$x1 - $x}] [list [expr {$x1 + 1.0}] $y] \
            [expr {$y - $y0}] [list $x [expr {$y0 - 1.0}]] \
            [expr {$y1 - $y}] [list $x [expr {$y1 + 1.0}]]]
        lassign [lindex [lsort -real -stride 2 -index 0 $moves] 1] x y
    }
    return [list $x $y]
}

# Splits a list of {x y item} in halves along the wider spread until each
# part has at most size entries and spans at most span um; returns the parts.
proc register_split {entries size span} {
    set xs [lsort -real [lmap e $entries {lindex $e 0}]]
    set ys [lsort -real [lmap e $entries {lindex $e 1}]]
    set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
    set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
    # An entry's weight is its fourth element, one if it has none.
    set total 0
    foreach e $entries {
        incr total [expr {[llength $e] > 3 ? [lindex $e 3] : 1}]
    }
    if {[llength $entries] <= 1 || ($total <= $size && $dx + $dy <= $span)} {
        return [list $entries]
    }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set ordered [lsort -real -index $axis $entries]
    # Split at the weighted middle
    set half 0
    set sum 0
    foreach e $ordered {
        incr sum [expr {[llength $e] > 3 ? [lindex $e 3] : 1}]
        incr half
        if {2 * $sum >= $total} {
            break
        }
    }
    set half [expr {min(max($half, 1), [llength $ordered] - 1)}]
    return [concat [register_split [lrange $ordered 0 [expr {$half - 1}]] $size $span] \
        [register_split [lrange $ordered $half end] $size $span]]
}

proc register_centre {entries} {
    set sx 0.0
    set sy 0.0
    foreach e $entries {
        set sx [expr {$sx + [lindex $e 0]}]
        set sy [expr {$sy + [lindex $e 1]}]
    }
    return [list [expr {$sx / [llength $entries]}] [expr {$sy / [llength $entries]}]]
}





# A copy of the root mux for each part of the die but the one nearest the
# mux, made before the trees: its functional pins stay open until the trunk
# is built, so that the shift mode's trees reach it from scan_clk alone.
proc register_clone {port_name mux mux_pins} {
    global register_clone_size register_clone_span
    set block [ord::get_db_block]
    set root [[$mux findITerm Y] getNet]
    # Each sink weighs as many registers as it clocks: a clock gate those
    # behind it, any other sink one.
    set entries {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set weight 1
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set weight 0
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    foreach load [[$out getNet] getITerms] {
                        if {[$load isInputSignal]} {
                            incr weight
                        }
                    }
                }
            }
            set weight [expr {max(1, $weight)}]
        }
        lappend entries [list {*}[trunk_pin_point $iterm] $iterm $weight]
    }
    set parts [register_split $entries $register_clone_size $register_clone_span]
    set parts [register_keep_srams $parts $root]
    lassign [$mux getLocation] mx my
    set mx [trunk_um $mx]
    set my [trunk_um $my]
    set nearest 0
    set best 1e9
    for {set i 0} {$i < [llength $parts]} {incr i} {
        if {![llength [lindex $parts $i]]} {
            continue
        }
        lassign [register_centre [lindex $parts $i]] x y
        set distance [expr {abs($x - $mx) + abs($y - $my)}]
        if {$distance < $best} {
            set best $distance
            set nearest $i
        }
    }
    set functional {}
    foreach iterm $mux_pins {
        lappend functional [[$iterm getMTerm] getName]
    }
    set clones {}
    for {set i 0} {$i < [llength $parts]} {incr i} {
        if {$i == $nearest} {
            continue
        }
        set part [lindex $parts $i]
        if {![llength $part]} {
            continue
        }
        set name regmux_${port_name}_$i
        set clone [odb::dbInst_create $block [$mux getMaster] $name]
        lassign [register_free_point {*}[register_centre $part]] x y
        $clone setLocation [trunk_dbu $x] [trunk_dbu $y]
        $clone setPlacementStatus PLACED
        foreach iterm [$mux getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin ni $functional && [$iterm getNet] ne "NULL"} {
                [$clone findITerm $pin] connect [$iterm getNet]
            }
        }
        set out [odb::dbNet_create $block ${name}_net]
        $out setSigType CLOCK
        [$clone findITerm Y] connect $out
        foreach e $part {
            set iterm [lindex $e 2]
            $iterm disconnect
            $iterm connect $out
        }
        lappend clones [list $clone $functional]
    }
    dict set ::register_clones $port_name $clones
    puts "clock trunks: $port_name's root mux copied [llength $clones] times for [llength $parts] parts of the die"
}

# Each SRAM goes to the part that holds most of the sinks clocking its input
# registers, so that the two share a mux and its tap of the trunk: the SRAM
# clocks move by the arrivals at the slow corner, and across two taps the
# fast corner can come out 120 ps apart (trial at the tree stage).
proc register_keep_srams {parts root} {
    set block [ord::get_db_block]
    set part_of [dict create]
    for {set i 0} {$i < [llength $parts]} {incr i} {
        foreach e [lindex $parts $i] {
            set iterm [lindex $e 2]
            dict set part_of "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $i
        }
    }
    set moves {}
    for {set i 0} {$i < [llength $parts]} {incr i} {
        foreach e [lindex $parts $i] {
            set iterm [lindex $e 2]
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] ne "BLOCK"} {
                continue
            }
            set votes [dict create]
            foreach pin [get_fanin -to [get_pins [$inst getName]/*_in*] -startpoints_only -flat] {
                if {![get_property $pin is_register_clock]} {
                    continue
                }
                set reg [$block findITerm [get_full_name $pin]]
                if {$reg eq "NULL"} {
                    continue
                }
                set net [$reg getNet]
                set sink $reg
                if {$net ne $root} {
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL" || $driver eq ""} {
                        continue
                    }
                    set sink [[$driver getInst] findITerm CLK]
                    if {$sink eq "NULL"} {
                        continue
                    }
                }
                set key "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
                if {[dict exists $part_of $key]} {
                    dict incr votes [dict get $part_of $key]
                }
            }
            if {![dict size $votes]} {
                continue
            }
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            if {$best != $i} {
                lappend moves [list $i $best $e]
            }
        }
    }
    foreach move $moves {
        lassign $move from to e
        set list [lindex $parts $from]
        set at [lsearch -exact $list $e]
        lset parts $from [lreplace $list $at $at]
        lset parts $to [concat [lindex $parts $to] [list $e]]
    }
    puts "clock trunks: [llength $moves] SRAMs moved to the part of their input registers"
    return $parts
}

# A copy's functional pins from the point of the trunk that reaches it first
proc register_tap {port_name clone} {
    global register_tap_rate
    lassign $clone inst functional
    set block [ord::get_db_block]
    lassign [$inst getLocation] cx cy
    set cx [trunk_um $cx]
    set cy [trunk_um $cy]
    set best 1e9
    set tap ""
    foreach candidate [$block getInsts] {
        set name [$candidate getName]
        if {![string match trunk_${port_name}_* $name]} {
            continue
        }
        lassign [$candidate getLocation] x y
        set x [trunk_um $x]
        set y [trunk_um $y]
        set cost [expr {[clock_arrival [get_pins $name/Y] max] + $register_tap_rate * (abs($x - $cx) + abs($y - $cy))}]
        if {$cost < $best} {
            set best $cost
            set tap [list [[$candidate findITerm Y] getNet] $x $y]
        }
    }
    if {$tap eq ""} {
        error "clock trunks: no point of the $port_name trunk to feed [$inst getName]"
    }
    lassign $tap net x y
    set net [trunk_buffer_at $port_name $net $x $y]
    set net [trunk_leg $port_name $net [list $x $y] [list $cx $cy]]
    foreach pin $functional {
        [$inst findITerm $pin] connect $net
    }
}

# Latest part drawn in
# A part whose registers come later than insertion_aim on the routed wires
# loses one tree buffer on the path that all its late registers share, where
# that buffer is the only load of another tree buffer within pull_chain_span
# um of it. No wire runs between such a pair, so the second buffer adds its
# delay alone. In R15 the part below regmux_core_clk_10 had 159 registers past
# 587.5 ps, the latest at 595.0 against the limit of 595, all below three
# buffers within 3.4 um of each other.
proc trunk_pull_latest {} {
    global insertion_aim pull_chain_span
    set block [ord::get_db_block]
    set fed {}
    set report {}
    set muxes {}
    foreach inst [$block getInsts] {
        if {![string match OA222* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [string match trunk_*core_clk* [$net getName]]} {
                lappend muxes $inst
                break
            }
        }
    }
    foreach mux $muxes {
        # Registers past the aim
        set late {}
        set nets [list [[$mux findITerm Y] getNet]]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master getType] eq "BLOCK"} {
                        continue
                    }
                    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                                lappend next [$out getNet]
                            }
                        }
                    } elseif {[$master isSequential]} {
                        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                        if {[clock_arrival $pin max] > $insertion_aim} {
                            lappend late $iterm
                        }
                    }
                }
            }
            set nets $next
        }
        if {![llength $late]} {
            continue
        }

        # Buffers on the path of every late register
        set shared [dict create]
        foreach iterm $late {
            set net [$iterm getNet]
            while {1} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || $driver eq "" || [$driver getInst] eq $mux} {
                    break
                }
                set inst [$driver getInst]
                dict incr shared [$inst getName]
                set input [$inst findITerm A]
                if {$input eq "NULL"} {
                    set input [$inst findITerm CLK]
                }
                if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                    break
                }
                set net [$input getNet]
            }
        }

        # The slowest such buffer that follows another alone and close by
        set best ""
        set best_delay 0.0
        dict for {name count} $shared {
            set inst [$block findInst $name]
            if {$count < [llength $late] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            set loads [lmap iterm [$input getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            set driver [$input getFirstOutput]
            if {[llength $loads] != 1 || $driver eq "NULL" || $driver eq ""
                || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            lassign [[$driver getInst] getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            if {[trunk_um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] > $pull_chain_span} {
                continue
            }
            set delay [expr {[clock_arrival [get_pins $name/Y] max] - [clock_arrival [get_pins $name/A] max]}]
            if {$delay > $best_delay} {
                set best $inst
                set best_delay $delay
            }
        }
        if {$best eq ""} {
            lappend report [format "%s %d late, no buffer to take" [$mux getName] [llength $late]]
            continue
        }
        set input [[$best findITerm A] getNet]
        set output [[$best findITerm Y] getNet]
        set moved [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        foreach iterm $moved {
            $iterm disconnect
        }
        lappend report [format "%s %d late, %s out (%.1f ps)" [$mux getName] [llength $late] [$best getName] $best_delay]
        odb::dbInst_destroy $best
        odb::dbNet_destroy $output
        foreach iterm $moved {
            $iterm connect $input
        }
        lappend fed [$input getName]
    }
    puts [format "eco: parts past %.1f ps: %s" $insertion_aim [expr {[llength $report] ? [join $report {, }] : "none"}]]
    return $fed
}

# The parts again on the routed wires, in the ECO stage
# Each core_clk mux (the root mux and its copies) with the padding buffers in
# front of it; the latest register below each comes from the extracted
# wires. The aim is the latest register of the parts that have no padding,
# which nothing can bring earlier. A part later than the aim loses padding
# buffers, nearest its mux first, as long as it stays within twice the window
# below the aim and each buffer taken out brings it nearer the aim; a part
# earlier than the window gets buffers beside its mux. A buffer that moves a
# part from a few ps above the aim to far below it makes the balance worse
# and takes setup from the paths into the part: layout R16's first ECO took
# out two such buffers, 32.5 and 26.8 ps, from parts 8.6 and 4.3 ps above
# the aim, and ended at -22.5 ps of setup, against +27.6 ps with both kept.
# Returns the nets that lost or gained a buffer, which are routed again.
proc trunk_routed_balance {} {
    global trunk_pad_buffer register_pad_window
    set block [ord::get_db_block]
    set parts {}
    foreach inst [$block getInsts] {
        if {![string match OA222* [[$inst getMaster] getName]]} {
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [string match trunk_*core_clk* [$net getName]]} {
                lappend pins $iterm
            }
        }
        if {![llength $pins]} {
            continue
        }
        # The padding chain, nearest the mux first, and each pad's delay
        set pads {}
        set net [[lindex $pins 0] getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || $driver eq "" || ![regexp {^(regpad|trunk_pad)_} [[$driver getInst] getName]]} {
                break
            }
            set pad [$driver getInst]
            set delay [expr {[clock_arrival [get_pins [$pad getName]/Y] max] - [clock_arrival [get_pins [$pad getName]/A] max]}]
            lappend pads [list $pad $delay]
            set net [[$pad findITerm A] getNet]
        }
        lappend parts [list $inst $pins $pads [register_mux_latest $inst]]
    }
    if {![llength $parts]} {
        return {}
    }
    set floor {}
    foreach part $parts {
        if {![llength [lindex $part 2]]} {
            lappend floor [lindex $part 3]
        }
    }
    if {[llength $floor]} {
        set target [tcl::mathfunc::max {*}$floor]
    } else {
        set target [tcl::mathfunc::min {*}[lmap part $parts {lindex $part 3}]]
    }
    set fed {}
    set removed 0
    set added 0
    set report {}
    foreach part $parts {
        lassign $part mux pins pads latest
        set now $latest
        if {$latest < -1e8} {
            continue
        }
        foreach entry $pads {
            lassign $entry pad delay
            if {$now <= $target || $now - $delay < $target - 2 * $register_pad_window
                || $delay > 2 * ($now - $target)} {
                break
            }
            lappend fed [[[$pad findITerm A] getNet] getName]
            trunk_unpad $pad
            set now [expr {$now - $delay}]
            incr removed
        }
        # Only whole buffers that keep the part below the aim
        set count [expr {int(($target - $register_pad_window / 2 - $now) / 25.0)}]
        if {$now < $target - $register_pad_window && $count > 0} {
            lassign [$mux getLocation] x y
            set at [list [trunk_um $x] [trunk_um $y]]
            set names [lmap iterm $pins {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -load_pins [get_pins $names] -buffer_cell $trunk_pad_buffer \
                    -location $at -buffer_name regpad_core_clk -net_name trunk_regpad_core_clk
                # The new buffer's input and output nets have no route yet.
                set pad [[[lindex $pins 0] getNet] getFirstOutput]
                lappend fed [[[[$pad getInst] findITerm A] getNet] getName] [[[lindex $pins 0] getNet] getName]
            }
            set now [expr {$now + 25.0 * $count}]
            incr added $count
        }
        lappend report [format "%s %.1f->%.1f" [$mux getName] $latest $now]
    }
    puts [format "eco: core_clk parts aimed at %.1f ps on the routed wires: %d padding buffers out, %d in (%s)" \
        $target $removed $added [join $report {, }]]
    lappend fed {*}[trunk_routed_slices]
    return [lsort -unique $fed]
}

# The slices' side again on the routed wires
# The tree stage padded the slice pins against the top's mean as it stood
# before the routed balance above, which can bring the top's registers
# earlier. Each round takes one padding buffer off every slice pin of a clock
# while the slices' mean then still comes no earlier than the window allows.
proc trunk_routed_slices {} {
    global trunk_ports trunk_slice_delay
    set block [ord::get_db_block]
    set fed {}
    foreach port_name $trunk_ports {
        set pins {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "BLOCK" || [string match fakeram* [[$inst getMaster] getName]]} {
                continue
            }
            lappend pins [$inst findITerm $port_name]
        }
        set internal [trunk_slice_latency $port_name]
        set taken 0
        while {1} {
            set pads {}
            set delay 0.0
            foreach iterm $pins {
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL" || $driver eq "" || ![string match trunk_pad_* [[$driver getInst] getName]]} {
                    break
                }
                set pad [$driver getInst]
                lappend pads $pad
                set delay [expr {$delay + [clock_arrival [get_pins [$pad getName]/Y] max] \
                    - [clock_arrival [get_pins [$pad getName]/A] max]}]
            }
            if {[llength $pads] != [llength $pins]} {
                break
            }
            set delay [expr {$delay / [llength $pads]}]
            set difference [expr {[trunk_slice_arrival $pins $internal] - [trunk_top_arrival $port_name]}]
            if {$difference - $delay < $trunk_slice_delay - 15.0} {
                break
            }
            foreach pad $pads {
                lappend fed [[[$pad findITerm A] getNet] getName]
                trunk_unpad $pad
            }
            incr taken [llength $pads]
        }
        puts [format "eco: %s slices' registers %.1f ps after the top's mean, %d padding buffers out" $port_name \
            [expr {[trunk_slice_arrival $pins $internal] - [trunk_top_arrival $port_name]}] $taken]
    }
    return $fed
}
