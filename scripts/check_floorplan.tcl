# Floorplan and scan check of a placed level, run by openroad in the flow's
# environment: LEVEL, TECH_LEF, CELL_LEFS, MACRO_LEFS and MAX_ROUTING_LAYER,
# with DEF and SETTINGS defaulting to build/LEVEL/placed.def and
# flow/LEVEL/settings.tcl

source [file join [file dirname [info script]] utilization.tcl]

set passed 0
set failed 0

proc report {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc stop {message} {
    puts "FAIL input: $message"
    puts "floorplan check: $::passed passed, [expr {$::failed + 1}] failed"
    exit 1
}

proc some {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    return [join $shown ", "]
}

proc um {dbu} {
    return [expr {double($dbu) / $::dbu_per_um}]
}

# Plan of each level
# Port rules go in order and the first pattern that matches a port binds.
# Layers are the allowed pin layers of that edge, and "any" stands for every
# routing layer of the edge's direction up to the level's top layer.
set plans {
    b2c_slice {
        utilization 0.56
        top_layer M6
        chains 4
        ports {
            {lane_*} west any
            {core_clk bcast_* beam_* sbuf_* slot_start} north {M3 M5}
            {cpri_clk cpri_rst_n cpri_start cpri_iq* cpri_valid} east any
            {ring_* core_rst_n ring_rst_n scan_* test_mode} south any
        }
    }
    b2c_top {
        top_layer M7
        chains 4
        ports {
            {lane_clk* lane*_rst_n lane*_data* lane*_ctrl* core_clk} south any
            {cpri*_iq* cpri*_valid cpri_clk cpri_rst_n} north any
            {ring_* slot_strobe core_rst_n scan_* test_mode} west any
        }
    }
}

# The utilization may drift from the floorplan's target by this much once
# placement has added buffers and the tree is still missing. Tighten it when
# the outline is fixed at RTL freeze.
set utilization_margin 0.03

# A centre pin may lie this far from the die's middle, which is the widest
# channel planned between two slices.
set centre_tolerance 12.0

# Inputs
foreach name {LEVEL TECH_LEF CELL_LEFS MACRO_LEFS MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "the environment gives no $name"
    }
}
set level $::env(LEVEL)
if {![dict exists $plans $level]} {
    stop "no plan for level $level"
}
set plan [dict get $plans $level]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/$level/placed.def"}]
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/settings.tcl"}]
foreach file [concat [list $def_file $settings_file $::env(TECH_LEF)] $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

namespace eval settings {}
if {[catch {namespace eval settings [list source $settings_file]} message]} {
    stop "$settings_file: $message"
}
foreach name {utilization macro_halo} {
    if {![info exists settings::$name]} {
        stop "$settings_file sets no $name"
    }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {[catch {read_def $def_file} message]} {
    stop "$def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    stop "$def_file holds no design"
}
if {[$block getName] ne $level} {
    stop "$def_file holds [$block getName], not $level"
}
set tech [[ord::get_db] getTech]
set dbu_per_um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "floorplan check of $level in $def_file, with settings from $settings_file"

# Routing layers
set top_layer [dict get $plan top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set max_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
if {$max_layer eq "NULL"} {
    report 0 routing_layer "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), which the technology lacks"
} else {
    report [expr {[$max_layer getRoutingLevel] <= $top_level}] routing_layer \
        "signals route up to $::env(MAX_ROUTING_LAYER), planned up to $top_layer"
}

# Utilization
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set areas [level_utilization $block]
set core_area [dict get $areas core_area]
set cell_area [dict get $areas cell_area]
set macro_area [dict get $areas macro_area]
set measured [dict get $areas utilization]
set planned [dict get $utilization_plan $level]
report [expr {abs($settings::utilization - $planned) < 1e-6}] utilization_setting \
    "the flow sets [format %.1f [expr {100 * $settings::utilization}]]%, the plan [format %.1f [expr {100 * $planned}]]%"
report [expr {abs($measured - $planned) <= $utilization_margin + 1e-9}] utilization \
    [format "%.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), planned %.1f%% within %.0f points at placement" \
        [expr {100 * $measured}] $cell_area $macro_area $core_area [expr {100 * $planned}] [expr {100 * $utilization_margin}]]

# Macros
set halo [expr {round($settings::macro_halo * $dbu_per_um)}]
set outside {}
set turned {}
set halo_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        lappend outside [$inst getName]
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX}} {
        lappend turned "[$inst getName] ($orient)"
    }
    lappend halo_boxes [list [$inst getName] [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
report [expr {[llength $macros] > 0}] macros_found "[llength $macros] macros"
report [expr {[llength $outside] == 0}] macros_in_core \
    [expr {[llength $outside] ? "outside the core: [some $outside]" : "every macro lies inside the core"}]
report [expr {[llength $turned] == 0}] macro_orientation \
    [expr {[llength $turned] ? "not R0, MY or MX: [some $turned]" : "every macro is R0 (N), MY (FN) or MX (FS)"}]

set intruders {}
foreach inst $cells {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach halo_box $halo_boxes {
        lassign $halo_box name hx0 hy0 hx1 hy1
        if {$x0 < $hx1 && $x1 > $hx0 && $y0 < $hy1 && $y1 > $hy0} {
            lappend intruders "[$inst getName] at $name"
            break
        }
    }
}
report [expr {[llength $intruders] == 0}] macro_halo \
    [expr {[llength $intruders] ? "[llength $intruders] cells inside a ${settings::macro_halo} um halo: [some $intruders]" : "no cell inside the ${settings::macro_halo} um halo of a macro"}]

# Pins
proc pin_edge {box} {
    global die
    set edges {}
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    return $edges
}

proc allowed_layers {edge layers} {
    global tech top_level
    if {$layers ne "any"} {
        return $layers
    }
    set direction [expr {$edge in {north south} ? "VERTICAL" : "HORIZONTAL"}]
    set names {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq $direction && [$layer getRoutingLevel] <= $top_level} {
            lappend names [$layer getName]
        }
    }
    return $names
}

set wrong_edge {}
set wrong_layer {}
set unplanned {}
set unplaced {}
set layers_used {}
set pin_x {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set rule {}
    foreach {patterns edge layers} [dict get $plan ports] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set rule [list $edge $layers]
                break
            }
        }
        if {[llength $rule]} {
            break
        }
    }
    if {![llength $rule]} {
        lappend unplanned $name
        continue
    }
    lassign $rule edge layers
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        lappend unplaced $name
        continue
    }
    set allowed [allowed_layers $edge $layers]
    foreach box $boxes {
        set found [pin_edge $box]
        if {$edge ni $found} {
            lappend wrong_edge "$name ([expr {[llength $found] ? [join $found /] : "inside"}], planned $edge)"
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni $allowed} {
            lappend wrong_layer "$name ($layer, planned [join $allowed /])"
        }
        dict lappend layers_used $edge $layer
        dict set pin_x $name [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
report [expr {[llength $unplanned] == 0}] pins_planned \
    [expr {[llength $unplanned] ? "ports with no planned edge: [some $unplanned]" : "every port has a planned edge"}]
report [expr {[llength $unplaced] == 0}] pins_placed \
    [expr {[llength $unplaced] ? "ports without a pin: [some $unplaced]" : "every port has a pin"}]
report [expr {[llength $wrong_edge] == 0}] pin_edges \
    [expr {[llength $wrong_edge] ? "[llength $wrong_edge] pins off their edge: [some $wrong_edge]" : "every pin is on its planned edge"}]
report [expr {[llength $wrong_layer] == 0}] pin_layers \
    [expr {[llength $wrong_layer] ? "[llength $wrong_layer] pins on other layers: [some $wrong_layer]" : "every pin is on a planned layer"}]

if {$level eq "b2c_slice"} {
    # The north edge has more pins than M5 alone can hold, so both layers
    # must carry some.
    set north_layers [lsort -unique [expr {[dict exists $layers_used north] ? [dict get $layers_used north] : {}}]]
    report [expr {"M3" in $north_layers && "M5" in $north_layers}] north_layers \
        "north pins use [expr {[llength $north_layers] ? [join $north_layers {, }] : "no layer"}], planned M3 and M5"
}

proc slice_span {number} {
    global block
    set inst [$block findInst u_slice$number]
    if {$inst eq "NULL" || $inst eq ""} {
        return {}
    }
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box xMax]]]
}

proc mean_x {pattern} {
    global pin_x
    set sum 0.0
    set count 0
    dict for {name x} $pin_x {
        if {[string match $pattern $name]} {
            set sum [expr {$sum + $x}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

if {$level eq "b2c_top"} {
    # Each lane's pins lie under its slice's column, in the west half for the
    # south row's even lanes and the east half for the north row's odd ones,
    # and the lanes and the CPRI outputs run from west to east in lane order.
    set strays {}
    set disorder {}
    set last_lane -1e9
    set last_cpri -1e9
    for {set lane 0} {$lane < 8} {incr lane} {
        set span [slice_span $lane]
        if {![llength $span]} {
            lappend strays "u_slice$lane is missing"
            continue
        }
        lassign $span x0 x1
        set half [expr {($x1 - $x0) / 2.0}]
        set x0 [expr {$x0 + ($lane % 2) * $half}]
        set x1 [expr {$x0 + $half}]
        dict for {name x} $pin_x {
            if {[regexp "^lane(_clk)?${lane}(_|\$)" $name] && ($x < $x0 || $x > $x1)} {
                lappend strays "$name at [format %.1f $x] um, outside its half of u_slice$lane's column"
            }
        }
        set lane_x [mean_x "lane${lane}_*"]
        set cpri_x [mean_x "cpri${lane}_*"]
        if {$lane_x eq "" || $lane_x <= $last_lane} {
            lappend disorder "lane $lane"
        } else {
            set last_lane $lane_x
        }
        if {$cpri_x eq "" || $cpri_x <= $last_cpri} {
            lappend disorder "cpri $lane"
        } else {
            set last_cpri $cpri_x
        }
    }
    report [expr {[llength $strays] == 0}] lanes_under_slices \
        [expr {[llength $strays] ? [some $strays] : "every lane's pins lie under its half of its slice's column"}]
    report [expr {[llength $disorder] == 0}] lane_order \
        [expr {[llength $disorder] ? "out of order from west to east: [some $disorder]" : "lanes and CPRI outputs in lane order from west to east"}]

    # The core clock enters in the channel between columns 1 and 2 (slices 3
    # and 4), and the
    # CPRI clock at the middle of the north edge.
    set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
    foreach clock {core_clk cpri_clk} {
        if {![dict exists $pin_x $clock]} {
            report 0 ${clock}_centre "$clock has no pin"
            continue
        }
        set x [dict get $pin_x $clock]
        report [expr {abs($x - $middle) <= $centre_tolerance}] ${clock}_centre \
            [format "%s at %.1f um, %.1f um from the middle (at most %.1f)" $clock $x [expr {abs($x - $middle)}] $centre_tolerance]
    }
    set west [slice_span 3]
    set east [slice_span 4]
    if {[llength $west] && [llength $east] && [dict exists $pin_x core_clk]} {
        set x [dict get $pin_x core_clk]
        report [expr {$x >= [lindex $west 1] && $x <= [lindex $east 0]}] core_clk_channel \
            [format "core_clk at %.1f um, channel from %.1f to %.1f um" $x [lindex $west 1] [lindex $east 0]]
    } else {
        report 0 core_clk_channel "u_slice3, u_slice4 or the core_clk pin is missing"
    }
}

# Scan chains
# A chain runs from scan_in[i] through the SI pins of scan flops to
# scan_out[i]. Buffers, inverters and lockup latches on the way are passed, and at the top a
# slice passes scan_in[k] through to its own scan_out[k].
proc is_scan_flop {master} {
    return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Lockup latches stand where a chain changes clock domain
proc is_lockup {master pin} {
    return [expr {[string match DLL* [$master getName]] && $pin eq "D"}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# What a net leads to, through repeaters: {kind object}, where kind is flop
# (an SI pin), port (a scan output) or block (a scan input of a hardened
# block).
proc chain_sinks {net from} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $master] && $pin eq "SI"} {
                if {$inst ne $from} {
                    lappend found [list flop $inst]
                }
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend found [list block $iterm]
            } elseif {[is_repeater $master] || [is_lockup $master $pin]} {
                set next [output_net $inst]
                if {$next ne ""} {
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

# Returns {end flops blocks problem}: the port that ends the chain, the number
# of flops, the blocks passed as INSTANCE/PIN, and why the walk stopped short.
proc walk_chain {bterm} {
    global block
    set net [$bterm getNet]
    set flops 0
    set blocks {}
    set visited {}
    set from ""
    set last ""
    while {1} {
        if {$net eq "NULL" || $net eq ""} {
            return [list "" $flops $blocks "it ends on an unconnected pin"]
        }
        set sinks [chain_sinks $net $from]
        if {[llength $sinks] != 1} {
            set what [expr {[llength $sinks] ? "branches to [llength $sinks] scan pins" : "reaches no scan pin or scan output"}]
            return [list "" $flops $blocks "after $flops flops it $what"]
        }
        lassign [lindex $sinks 0] kind object
        switch $kind {
            port {
                return [list [$object getName] $flops $blocks $last]
            }
            flop {
                set name [$object getName]
                if {[dict exists $visited $name]} {
                    return [list "" $flops $blocks "it loops at $name"]
                }
                dict set visited $name 1
                incr flops
                set last $name
                set from $object
                set net [output_net $object]
            }
            block {
                set inst [$object getInst]
                set pin [[$object getMTerm] getName]
                set out [$inst findITerm [string map {scan_in scan_out} $pin]]
                lappend blocks "[$inst getName]/$pin"
                set from $inst
                set net [expr {$out eq "NULL" ? "" : [$out getNet]}]
            }
        }
    }
}

set scan_flops 0
foreach inst $cells {
    if {[is_scan_flop [$inst getMaster]]} {
        incr scan_flops
    }
}
set inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        dict set inputs $index $bterm
    }
}
set own 0
set chained 0
set faults {}
set sync_ends {}
foreach index [lsort -integer [dict keys $inputs]] {
    lassign [walk_chain [dict get $inputs $index]] end flops blocks last
    set expected "scan_out\[$index\]"
    if {$end eq ""} {
        if {$flops || [llength $blocks]} {
            lappend faults "scan_in\[$index\]: $last"
        }
        continue
    }
    if {$end ne $expected} {
        lappend faults "scan_in\[$index\] ends at $end"
        continue
    }
    if {$flops} {
        incr own
        incr chained $flops
        # A chain must not end on a synchronizer's first stage, whose output
        # would then leave the block unsynchronized.
        if {[string match *stage1* $last]} {
            lappend sync_ends "scan_out\[$index\] after $last"
        }
    }
    if {$level eq "b2c_top" && $index < 32} {
        set slice [expr {$index / 4}]
        set expected_pin "u_slice$slice/scan_in\[[expr {$index % 4}]\]"
        if {$blocks ne [list $expected_pin]} {
            lappend faults "scan_in\[$index\] passes [expr {[llength $blocks] ? [join $blocks {, }] : "no slice"}], planned $expected_pin"
        }
    }
}
if {$scan_flops == 0 && $own == 0} {
    report 0 scan_chains "the DEF has no scan flop, so the scan swap has not run"
} else {
    report [expr {$own == [dict get $plan chains] && [llength $faults] == 0}] scan_chains \
        [expr {[llength $faults] ? "[some $faults]" : "$own chains of the level's own flops, planned [dict get $plan chains]"}]
    report [expr {$chained == $scan_flops}] scan_coverage "$chained of $scan_flops scan flops are on a chain"
    if {$own} {
        report [expr {[llength $sync_ends] == 0}] scan_ends \
            [expr {[llength $sync_ends] ? "chains end on a synchronizer: [some $sync_ends]" : "no chain ends on a synchronizer's first stage"}]
    }
}

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
