# Utilization of one stage of a level, run by the router or openroad with
# LEVEL, STAGE (floorplan or final), and DATABASE, or DEF with TECH_LEF,
# CELL_LEFS and MACRO_LEFS
#
# The floorplan figure must be the level's starting utilization within
# half a point, which covers the rounding of the outline to whole rows. The
# final figure has no limit of its own and is printed against the start.

source [file join [file dirname [info script]] utilization.tcl]

set tolerance 0.005

proc stop {message} {
    puts "FAIL utilization: $message"
    exit 1
}

foreach name {LEVEL STAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "the environment gives no $name"
    }
}
set level $::env(LEVEL)
set stage $::env(STAGE)
if {![dict exists $utilization_plan $level]} {
    stop "no starting utilization for level $level"
}
if {$stage ni {floorplan final}} {
    stop "unknown stage $stage"
}
set planned [dict get $utilization_plan $level]

# Layout
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    set source $::env(DATABASE)
    if {![file readable $source]} {
        stop "cannot read $source"
    }
    if {[catch {read_db $source} message]} {
        stop "$source: $message"
    }
} elseif {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
    set source $::env(DEF)
    set lefs [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS) $::env(MACRO_LEFS)]
    foreach file [concat $lefs [list $source]] {
        if {![file readable $file]} {
            stop "cannot read $file"
        }
    }
    foreach lef $lefs {
        read_lef $lef
    }
    if {[catch {read_def $source} message]} {
        stop "$source: $message"
    }
} else {
    stop "the environment gives neither DATABASE nor DEF"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    stop "$source holds no design"
}
if {[$block getName] ne $level} {
    stop "$source holds [$block getName], not $level"
}

# Figures
set figures [level_utilization $block]
dict with figures {}
if {$core_area <= 0} {
    stop "$source has no core area"
}
if {$cells == 0} {
    stop "$source has no standard cell"
}
set detail [format "%.1f%% (%d cells %.1f um2, %d macros %.1f um2, core %.1f um2, %d fill and decap cells left out) in %s" \
    [expr {100 * $utilization}] $cells $cell_area $macros $macro_area $core_area $fill $source]

if {$stage eq "floorplan"} {
    set ok [expr {abs($utilization - $planned) <= $tolerance + 1e-9}]
    puts [format "%s utilization_floorplan: %s, starting utilization %.1f%% within %.1f points" \
        [expr {$ok ? "PASS" : "FAIL"}] $detail [expr {100 * $planned}] [expr {100 * $tolerance}]]
    exit [expr {$ok ? 0 : 1}]
}
puts [format "INFO utilization_final: %s, %+.1f points from the starting %.1f%%, which is no limit for this stage" \
    $detail [expr {100 * ($utilization - $planned)}] [expr {100 * $planned}]]
