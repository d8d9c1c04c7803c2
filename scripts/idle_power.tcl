# Standard-cell power of one run's window, run by openroad with DESIGN
# (b2c_top, or b2c_slice alone), LEF_FILES, LIBERTY_FILES, NETLISTS, SPEF,
# SDC, SCOPE, RUN (full or idle), ACTIVITY from scripts/power_activity.py
# (beside its window SAIF) and RESULT, the file it writes. The top also takes
# SLICES and SLICE_SPEF, which is read for each of them.
# scripts/idle_power.py judges the two runs' results against each other.

package require json

set check idle_power

proc stop {message} {
    global check
    puts "FAIL $check: $message"
    exit 1
}

proc mw {watts} {
    return [format %.4f [expr {1e3 * $watts}]]
}

foreach name {DESIGN LEF_FILES LIBERTY_FILES NETLISTS SPEF SDC SCOPE RUN ACTIVITY RESULT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "the environment gives no $name"
    }
}
set design $::env(DESIGN)
set scope $::env(SCOPE)
set slices {}
if {$design eq "b2c_slice"} {
    set check idle_power_slice
} elseif {$design eq "b2c_top"} {
    foreach name {SLICES SLICE_SPEF} {
        if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
            stop "the environment gives no $name"
        }
    }
    set slices $::env(SLICES)
} else {
    stop "DESIGN is '$design', not b2c_top or b2c_slice"
}
set inputs [concat $::env(LEF_FILES) $::env(LIBERTY_FILES) $::env(NETLISTS) \
    [list $::env(SPEF) $::env(SDC) $::env(ACTIVITY)]]
if {[llength $slices]} {
    lappend inputs $::env(SLICE_SPEF)
}
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        stop "cannot read $file, or it is empty"
    }
}

# Design at the typical corner
# The top keeps its slices as instances of their own module, so that each
# slice's SPEF can be read at its path.
if {[catch {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    foreach lib $::env(LIBERTY_FILES) {
        read_liberty $lib
    }
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    if {[llength $slices]} {
        link_design -hier $design
    } else {
        link_design $design
    }
} message]} {
    stop "design: $message"
}
foreach slice $slices {
    if {[get_cells -quiet $slice] eq "" || [get_property [get_cells $slice] is_hierarchical] != 1} {
        stop "$design has no slice instance $slice"
    }
}
if {[catch {
    read_spef $::env(SPEF)
    foreach slice $slices {
        read_spef -path $slice $::env(SLICE_SPEF)
    }
} message]} {
    stop "parasitics: $message"
}

# Parasitics of every driver
# Across the hierarchy the top's SPEF and a slice's each hold one side of a
# net that passes a slice pin, and the timer does not join the two, so it
# counts the driver of such a net as partly or wholly unannotated. Those
# drivers are counted and left; any other driver without parasitics fails.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "no summary in the parasitic annotation report"
}
set listed 0
set crossing 0
set others {}
foreach line [split $annotation \n] {
    # Drivers stand one space in, and a partly annotated driver's loads two
    if {![regexp {^ (\S.*)$} $line -> name]} {
        continue
    }
    incr listed
    set net ""
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [catch {get_nets -quiet -of_objects $pin} net]} {
        set net ""
    }
    if {$net in {"" NULL}} {
        set net [get_nets -quiet $name]
    }
    set connected {}
    if {$net ni {"" NULL} && [llength $slices] && [catch {sta::net_connected_pins_sorted $net} connected]} {
        set connected {}
    }
    set levels {}
    foreach other $connected {
        set first [lindex [split [get_full_name $other] /] 0]
        lappend levels [expr {$first in $slices ? $first : ""}]
    }
    set at_slice [expr {[llength [lsort -unique $levels]] > 1}]
    # A slice output that the top leaves open has all its pins in the slice
    if {!$at_slice && $net ni {"" NULL} && [regexp {^([^/]+)/} $name -> level] && $level in $slices} {
        set at_slice [expr {[sta::find_pin "$level/[lindex [split [get_full_name $net] /] end]"] ne "NULL"}]
    }
    if {$at_slice} {
        incr crossing
    } else {
        lappend others $name
    }
}
if {$listed != $unannotated + $partial} {
    stop "the parasitic annotation report lists $listed drivers, not the $unannotated unannotated and $partial partly annotated it counts"
}
if {[llength $others]} {
    stop "[llength $others] drivers away from a slice pin lack parasitics, such as [lrange $others 0 4]"
}
if {$crossing} {
    puts "INFO parasitics: every driver is annotated but $crossing drivers of nets through a slice pin ($unannotated without parasitics, $partial partly without)"
} else {
    puts "INFO parasitics: every driver is annotated"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
    stop "constraints: $message"
}
set_propagated_clock [all_clocks]

# SRAM macros, which report_power counts apart
set macros [get_cells -hierarchical -quiet -filter "is_memory == 1" *]
foreach cell [get_cells -hierarchical -quiet -filter "is_macro == 1" *] {
    if {$cell ni $macros} {
        lappend macros $cell
    }
}

# Activity of one run: the ports from its window SAIF, then every register
# that a register record maps to a flop output. A name with brackets may be
# stored escaped, so both spellings are tried.
proc apply_activity {file} {
    global scope slices
    namespace delete activity
    namespace eval activity [list source $file]
    set saif [string map {.activity.tcl .window.saif} $file]
    if {$saif eq $file || ![file readable $saif]} {
        stop "no window SAIF beside $file"
    }
    if {[catch {read_saif -scope $scope $saif} message]} {
        stop "read_saif of $saif: $message"
    }
    set ports 0
    foreach port [get_ports *] {
        if {[lindex [get_property $port activity] 2] eq "saif"} {
            incr ports
        }
    }

    set expected [expr {[llength $slices] ? [concat [list {}] $slices] : [list {}]}]
    set blocks [lmap entry $activity::activity_blocks {lindex $entry 0}]
    if {[lsort $blocks] ne [lsort $expected]} {
        stop "$file has register records for {$blocks}, not for {$expected}"
    }
    set found [dict create]
    set kept 0
    foreach entry $activity::activity_blocks {
        dict set found [lindex $entry 0] 0
        incr kept [lindex $entry 2]
    }
    set lost {}
    foreach entry $activity::activity_registers {
        lassign $entry block instance pin per_second duty
        set prefix [expr {$block eq "" ? "" : "$block/"}]
        set object [get_pins -quiet "$prefix$instance/$pin"]
        if {$object eq ""} {
            set object [get_pins -quiet "$prefix[string map {[ \\[ ] \\]} $instance]/$pin"]
        }
        if {$object eq ""} {
            lappend lost $prefix$instance
            continue
        }
        sta::set_power_pin_activity $object $per_second $duty
        dict incr found $block
    }
    dict for {block count} $found {
        if {$count == 0} {
            stop "the register record of [expr {$block eq "" ? $scope : $block}] in $file maps no flop of the netlist"
        }
    }
    if {[llength $lost]} {
        stop "[llength $lost] flops of the register records are not in the netlist, such as [lindex $lost 0]"
    }
    set total [tcl::mathop::+ {*}[dict values $found]]
    return [list $ports [llength [get_ports *]] $total [llength $activity::activity_registers] $kept]
}
namespace eval activity {}

# Standard-cell power in W: the design total less SRAM macros and pads, and
# each slice's share less its own macros. The macros found here must add up
# to the report's, or the split would be wrong.
proc standard_cell_power {} {
    global macros slices
    with_output_to_variable report {report_power -format json -digits 6}
    if {[catch {json::json2dict $report} groups]} {
        stop "the power report does not parse: $groups"
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $groups $group total]} {
            stop "the power report has no $group total"
        }
    }
    set cells [expr {[dict get $groups Total total] - [dict get $groups Macro total] - [dict get $groups Pad total]}]

    set scene [sta::cmd_scene]
    set macro_power [dict create]
    set macro_total 0.0
    foreach cell $macros {
        set power [lindex [sta::instance_power $cell $scene] 3]
        set macro_total [expr {$macro_total + $power}]
        set owner [lindex [split [get_full_name $cell] /] 0]
        dict lappend macro_power $owner $power
    }
    set reported [dict get $groups Macro total]
    if {abs($macro_total - $reported) > 1e-4 * abs($reported) + 1e-9} {
        stop "the [llength $macros] macros found draw [mw $macro_total] mW, the power report's macros [mw $reported] mW"
    }
    set split [dict create]
    foreach slice $slices {
        set power [lindex [sta::instance_power [get_cells $slice] $scene] 3]
        if {[dict exists $macro_power $slice]} {
            set power [expr {$power - [tcl::mathop::+ {*}[dict get $macro_power $slice]]}]
        }
        dict set split $slice $power
    }
    return [list $cells $groups $split]
}

set run $::env(RUN)
set file $::env(ACTIVITY)
lassign [apply_activity $file] ports all_ports found mapped kept
lassign [standard_cell_power] power groups split
puts [format "INFO %s run (%s): %d of %d ports annotated from the SAIF, %d of %d registers set at their flops (%d kept by synthesis)" \
    $run $file $ports $all_ports $found $mapped $kept]
puts [format "INFO %s run: standard cells %s mW (sequential %s, combinational %s, clock %s), SRAM macros %s mW left out" \
    $run [mw $power] [mw [dict get $groups Sequential total]] [mw [dict get $groups Combinational total]] \
    [mw [dict get $groups Clock total]] [mw [dict get $groups Macro total]]]
set in_slices 0.0
if {[llength $slices]} {
    set in_slices [tcl::mathop::+ {*}[dict values $split]]
    puts [format "INFO %s run: top cells %s mW, slices %s mW (%s)" $run [mw [expr {$power - $in_slices}]] [mw $in_slices] \
        [join [lmap {slice watts} $split {string cat "$slice " [mw $watts]}] ", "]]
}
puts "INFO activity comes from RTL simulation: only the ports of $design and its registers (through the synthesis register records) carry simulated toggles, and every other net's activity is propagated from them by the timer"

# Result for the judge
set out [open $::env(RESULT) w]
puts $out [format {{"design": "%s", "run": "%s", "flops": %d, "total_w": %.9g, "top_w": %.9g, "slices_w": %.9g, "slices": %d}} \
    $design $run $found $power [expr {$power - $in_slices}] $in_slices [llength $slices]]
close $out
exit 0
