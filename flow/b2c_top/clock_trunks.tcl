# Converter top: clock trunks to the slices, built by hand
#
# core_clk enters at the south centre and cpri_clk at the north centre. Each
# reaches the eight slices' clock pins through a trunk built here. The top's
# own registers hang on a branch of the trunk where its first leg ends, at
# the middle of the slice pins, through the root mux there and the tree that
# the builder makes below it. The stock builder put the slice pins on the same
# tree as the top's 14,000 registers and then delayed both to balance the
# slices' internal latency, which left core_clk 1,007 ps from its port at the
# slow corner.
#
# The trunk is an H-tree over the slice pins: the pins are split in halves
# along their wider spread, each half gets a branch buffer where it leaves,
# and repeaters stand along each leg at most trunk_hop apart, longer axis
# first. Equal legs at each level keep the eight pins within a few
# picoseconds of each other. The two sides are then matched: buffers go in
# front of whichever is early, the root mux's functional inputs or the trunk
# below its first leg, until the mean arrival at the slices' registers (the
# arrival at a slice pin plus the slice's internal latency from its timing
# view) comes within 10 ps of trunk_slice_delay after the mean arrival at the
# top's registers.
#
# cts.tcl calls trunk_disconnect before the trees, trunk_build after them,
# and trunk_pad once the SRAMs' clock pins have moved, for each port in
# trunk_ports, and trunk_finish last.

set trunk_ports {core_clk cpri_clk}
# Clock inverters (CKINVDCx20, in pairs) in place of these buffers made the
# trunk 50 ps slower at the slow corner in a trial.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_hop 150.0
set trunk_pad_buffer BUFx4_ASAP7_75t_L
# Input ports whose first registers are moved near the mean clock arrival,
# and how far after it they are aimed (ps)
set trunk_mean_ports {slot_strobe}
set trunk_port_offset 15.0
# The slices' registers are aimed this much after the top's (ps). The vector
# broadcast into the slices missed setup by 23 ps with the two sides level at
# the tree, and by 7 ps with this aim at 30 ps.
set trunk_slice_delay 40.0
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
set trunk_tree_loads [dict create]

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
    set tree_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne [[$mux_net getFirstOutput] getInst]} {
            lappend tree_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    dict set ::trunk_tree_loads $port_name $tree_loads
    puts "clock trunks: $port_name reaches [llength $pins] slice pins and the root mux, in place of $removed buffers"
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
    set internal [trunk_slice_latency $port_name]
    set names {}
    foreach iterm $mux_pins {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set mux_pins [lsort $names]
    set tree_loads [lsort [dict get $::trunk_tree_loads $port_name]]
    set slices [trunk_slice_arrival $pins $internal]
    set top [trunk_top_arrival $port_name]
    puts [format "clock trunks: %s slices' registers at %.1f ps (%.1f inside), top's at %.1f ps before padding" \
        $port_name $slices $internal $top]
    # Buffers go in front of the side that is early against the aim while
    # the next one brings the two means nearer to it.
    set added 0
    while {abs($slices - $top - $trunk_slice_delay) > 10.0 && $added < 40} {
        set loads {}
        foreach name [expr {$slices - $top > $trunk_slice_delay ? $mux_pins : $tree_loads}] {
            lappend loads [get_pins $name]
        }
        insert_buffer -load_pins $loads -buffer_cell $trunk_pad_buffer \
            -buffer_name trunk_pad_$port_name -net_name trunk_pad_$port_name
        estimate_parasitics -placement
        set gap [expr {abs($slices - $top - $trunk_slice_delay)}]
        set slices [trunk_slice_arrival $pins $internal]
        set top [trunk_top_arrival $port_name]
        incr added
        if {abs($slices - $top - $trunk_slice_delay) >= $gap} {
            break
        }
    }
    puts [format "clock trunks: %s slices' registers at %.1f ps, top's at %.1f ps after %d buffers" \
        $port_name $slices $top $added]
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
