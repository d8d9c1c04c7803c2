# Utilization of a level, shared by the floorplan and utilization checks

# Starting utilization of each level, over standard cells, SRAMs and slices
set utilization_plan {
    b2c_slice 0.56
    b2c_top 0.52
}

# Returns a dict of areas in um2 and the utilization. Fill and decap cells
# (LEF class CORE SPACER) are left out, so that a routed layout reads like a
# placed one, and taps count as standard cells.
proc level_utilization {block} {
    set per_um [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $per_um / $per_um}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set macros 0
    set fill 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $per_um / $per_um}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            incr macros
        } elseif {[$master getType] eq "CORE_SPACER"} {
            incr fill
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    return [dict create core_area $core_area cell_area $cell_area macro_area $macro_area \
        cells $cells macros $macros fill $fill \
        utilization [expr {$core_area > 0 ? ($cell_area + $macro_area) / $core_area : 0.0}]]
}
