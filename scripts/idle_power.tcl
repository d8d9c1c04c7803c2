# Idle against full-load standard-cell power of the slice, run by openroad
# with LEF_FILES, LIBERTY_FILES, NETLIST, SPEF, SDC, and FULL_ACTIVITY and
# IDLE_ACTIVITY from scripts/power_activity.py (each beside its window SAIF)

package require json

set limit 0.15
set scope b2c_tb/dut/u_slice0

proc stop {message} {
    puts "FAIL idle_power: $message"
    exit 1
}

foreach name {LEF_FILES LIBERTY_FILES NETLIST SPEF SDC FULL_ACTIVITY IDLE_ACTIVITY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "the environment gives no $name"
    }
}
foreach file [concat $::env(LEF_FILES) $::env(LIBERTY_FILES) [list $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(FULL_ACTIVITY) $::env(IDLE_ACTIVITY)]] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# Design at the typical corner
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design b2c_slice
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Activity of one run: the ports from its window SAIF, then every register
# that the register record maps to a flop output. A name with brackets may be
# stored escaped, so both spellings are tried.
proc apply_activity {file} {
    global scope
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
    set found 0
    set lost {}
    foreach entry $activity::activity_registers {
        lassign $entry instance pin per_second duty
        set object [get_pins -quiet "$instance/$pin"]
        if {$object eq ""} {
            set object [get_pins -quiet "[string map {[ \\[ ] \\]} $instance]/$pin"]
        }
        if {$object eq ""} {
            lappend lost $instance
            continue
        }
        sta::set_power_pin_activity $object $per_second $duty
        incr found
    }
    return [list $ports [llength [get_ports *]] $found [llength $activity::activity_registers] $activity::activity_registers_kept $lost]
}

# Standard-cell power in W: the design total less SRAM macros and pads
proc standard_cell_power {} {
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
    return [list $cells $groups]
}

set results {}
foreach {run file} [list full $::env(FULL_ACTIVITY) idle $::env(IDLE_ACTIVITY)] {
    lassign [apply_activity $file] ports all_ports found mapped kept lost
    lassign [standard_cell_power] power groups
    dict set results $run $power
    puts [format "INFO %s run (%s): %d of %d ports annotated from the SAIF, %d of %d registers set at their flops (%d kept by synthesis, %d flops not found)" \
        $run $file $ports $all_ports $found $mapped $kept [llength $lost]]
    puts [format "INFO %s run: standard cells %.4f mW (sequential %.4f, combinational %.4f, clock %.4f), SRAM macros %.4f mW left out" \
        $run [expr {1e3 * $power}] [expr {1e3 * [dict get $groups Sequential total]}] [expr {1e3 * [dict get $groups Combinational total]}] \
        [expr {1e3 * [dict get $groups Clock total]}] [expr {1e3 * [dict get $groups Macro total]}]]
    if {[llength $lost]} {
        stop "[llength $lost] flops of the register record are not in $::env(NETLIST), such as [lindex $lost 0]"
    }
}

puts "INFO activity comes from RTL simulation: only the slice's ports and its registers (through the synthesis register record) carry simulated toggles, and every other net's activity is propagated from them by the timer"
set full [dict get $results full]
set idle [dict get $results idle]
if {$full <= 0} {
    stop "full-load standard-cell power is [expr {1e3 * $full}] mW"
}
set ratio [expr {$idle / $full}]
set ok [expr {$ratio <= $limit}]
puts [format "%s idle_power: idle %.4f mW against full load %.4f mW of standard-cell power, %.1f%% against at most %.0f%%" \
    [expr {$ok ? "PASS" : "FAIL"}] [expr {1e3 * $idle}] [expr {1e3 * $full}] [expr {100 * $ratio}] [expr {100 * $limit}]]
exit [expr {$ok ? 0 : 1}]
