# Slices, symbol buffers, deskew SRAMs and weight banks
# Four columns of two slices. Lanes 0, 2, 4 and 6 take the south row and lanes
# 1, 3, 5 and 7 the north row, which is mirrored so that both rows face the
# middle band with their symbol-buffer edge. Each slice has its four symbol
# buffers in a row right beside that edge, and the middle band holds the
# deskew SRAMs of the column's two lanes and, at the centre, the weight banks.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set centre [expr {($core_left + $core_right) / 2.0}]

lassign [master_size fakeram_256x64] deskew_width deskew_height

# Slices in lane order, each lane found from the port on its lane_clk pin
set slices [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "b2c_slice"} {
        continue
    }
    set net [[$inst findITerm lane_clk] getNet]
    set lane ""
    foreach bterm [$net getBTerms] {
        regexp {^lane_clk(\d)$} [$bterm getName] -> lane
    }
    if {$lane eq ""} {
        error "slice [$inst getName] has no lane_clk port on its lane_clk pin"
    }
    dict set slices $lane $inst
}
if {[dict size $slices] != 8} {
    error "expected 8 slices, found [dict size $slices]"
}

# Columns
set row_width [expr {4 * $slice_width + 3 * $slice_channel}]
set row_left [expr {$centre - $row_width / 2.0}]
set south_y [expr {$core_bottom + $slice_edge_gap}]
set north_y [expr {$core_top - $slice_edge_gap - $slice_height}]
set column_left [dict create]
for {set lane 0} {$lane < 8} {incr lane} {
    set column [expr {$lane / 2}]
    set x [expr {$row_left + $column * $slice_pitch}]
    dict set column_left $lane $x
    if {$lane % 2 == 0} {
        place_macro -macro_name [[dict get $slices $lane] getName] -location [list $x $south_y] -orientation R0
    } else {
        place_macro -macro_name [[dict get $slices $lane] getName] -location [list $x $north_y] -orientation MX
    }
}

# SRAMs by role
set deskew [dict create]
set symbol [dict create]
set weight [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $deskew_pattern $name -> lane]} {
        dict set deskew $lane $inst
    } elseif {[regexp $symbol_pattern $name -> lane buffer]} {
        dict set symbol $lane $buffer $inst
    } elseif {[regexp $weight_pattern $name -> bank]} {
        dict set weight $bank $inst
    }
}
if {[dict size $deskew] != 8 || [dict size $symbol] != 8 || [dict size $weight] != 2} {
    error "SRAM roles: [dict size $deskew] deskew, [dict size $symbol] symbol ports, [dict size $weight] weight banks"
}

# Symbol buffers: two pairs beside each slice
# The left SRAM of a pair is mirrored, so both have their pins on the channel
# between them, where the symbol port's registers go. Buffers 0 and 1 form
# the pair in the west half of the column, 2 and 3 the one in the east half.
set south_buffer_y [expr {$south_y + $slice_height + $band_gap}]
set north_buffer_y [expr {$north_y - $band_gap - $symbol_height}]
for {set lane 0} {$lane < 8} {incr lane} {
    set y [expr {$lane % 2 == 0 ? $south_buffer_y : $north_buffer_y}]
    foreach buffer {0 1 2 3} {
        set pair_centre [expr {[dict get $column_left $lane] + (2 * ($buffer / 2) + 1) * $slice_width / 4.0}]
        if {$buffer % 2 == 0} {
            set x [expr {$pair_centre - $pair_channel / 2.0 - $symbol_width}]
            set orientation MY
        } else {
            set x [expr {$pair_centre + $pair_channel / 2.0}]
            set orientation R0
        }
        place_macro -macro_name [[dict get $symbol $lane $buffer] getName] -location [list $x $y] -orientation $orientation
    }
}

# Middle band: deskew SRAMs at their column's centre, pins inwards
set band_bottom [expr {$south_buffer_y + $symbol_height}]
set band_top $north_buffer_y
set band_centre [expr {($band_bottom + $band_top) / 2.0}]
for {set lane 0} {$lane < 8} {incr lane} {
    set column_centre [expr {[dict get $column_left $lane] + $slice_width / 2.0}]
    set y [expr {$band_centre - $deskew_height / 2.0}]
    if {$lane % 2 == 0} {
        set x [expr {$column_centre - $pair_channel / 2.0 - $deskew_width}]
        set orientation MY
    } else {
        set x [expr {$column_centre + $pair_channel / 2.0}]
        set orientation R0
    }
    place_macro -macro_name [[dict get $deskew $lane] getName] -location [list $x $y] -orientation $orientation
}

# Middle band: weight banks facing each other across the die's centre
set y [expr {$band_centre - $symbol_height / 2.0}]
place_macro -macro_name [[dict get $weight 0] getName] \
    -location [list [expr {$centre - $pair_channel / 2.0 - $symbol_width}] $y] -orientation MY
place_macro -macro_name [[dict get $weight 1] getName] \
    -location [list [expr {$centre + $pair_channel / 2.0}] $y] -orientation R0
