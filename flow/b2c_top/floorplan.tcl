# Top die and core

set block [ord::get_db_block]
set site [[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size b2c_slice] slice_width slice_height
lassign [master_size fakeram7_256x256] symbol_width symbol_height

set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set block_area [expr {$block_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline from the utilization target at the planned aspect ratio. Each of
# the four columns holds two slices, a row of symbol buffers beside each and,
# in the middle band, its deskew SRAMs. Where the column needs more height, the
# height grows and the width shrinks to keep the target, down to four slice
# pitches.
set core_area [expr {($cell_area + $block_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_width / $aspect_ratio}]

set slice_pitch [expr {$slice_width + $slice_channel}]
set least_width [expr {4 * $slice_pitch}]
set least_height [expr {2 * ($slice_edge_gap + $slice_height + $band_gap + $symbol_height) \
    + 2 * $band_gap + $symbol_height}]
if {$core_height < $least_height} {
    set core_height $least_height
    set core_width [expr {$core_area / $core_height}]
}
set core_width [expr {max($core_width, $least_width)}]

set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]
if {[info exists outline_sites]} {
    set sites $outline_sites
    set rows $outline_rows
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_x [expr {$core_width + 2 * $core_margin}]
set die_y [expr {$core_height + 2 * $core_margin}]

puts [format "top outline: cells %.1f um2, SRAMs and slices %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um, aspect %.2f, utilization %.1f%%" \
    $cell_area $block_area $core_width $core_height $rows $die_x $die_y [expr {$die_x / $die_y}] \
    [expr {100.0 * ($cell_area + $block_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_x $die_y] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
