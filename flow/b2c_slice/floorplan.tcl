# Slice die and core

set block [ord::get_db_block]
set site [[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set sites [expr {int(($die_width - 2 * $core_margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil(($cell_area + $macro_area) / $utilization / $core_width / $row_height))}]
if {[info exists outline_rows]} {
    set rows $outline_rows
}
set core_height [expr {$rows * $row_height}]
set die_x [expr {$core_width + 2 * $core_margin}]
set die_y [expr {$core_height + 2 * $core_margin}]

puts [format "slice outline: cells %.1f um2, SRAM %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $rows $die_x $die_y \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_x $die_y] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
