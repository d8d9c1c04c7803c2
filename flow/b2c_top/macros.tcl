# Slices, band SRAMs and symbol buffers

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

set row_width [expr {8 * $slice_width + 7 * $slice_channel}]
set row_left [expr {$centre - $row_width / 2.0}]
set slice_y [expr {$core_bottom + $slice_south_gap}]
set column_centre [dict create]
for {set lane 0} {$lane < 8} {incr lane} {
    set x [expr {$row_left + $lane * $slice_pitch}]
    dict set column_centre $lane [expr {$x + $slice_width / 2.0}]
    place_macro -macro_name [[dict get $slices $lane] getName] -location [list $x $slice_y] -orientation R0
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

# Band: deskew SRAMs on the outer side of their columns, pins inwards
set middle_channel [expr {$slice_pitch - 2 * $symbol_width - $column_edge_gap}]
set band_y [expr {$slice_y + $slice_height + $band_gap}]
for {set lane 0} {$lane < 8} {incr lane} {
    set column_left [expr {[dict get $column_centre $lane] - $slice_pitch / 2.0}]
    if {$lane < 4} {
        set x [expr {$column_left + $column_edge_gap / 2.0}]
        set orientation MY
    } else {
        set x [expr {$column_left + $slice_pitch - $column_edge_gap / 2.0 - $deskew_width}]
        set orientation R0
    }
    place_macro -macro_name [[dict get $deskew $lane] getName] -location [list $x $band_y] -orientation $orientation
}

# Band: weight banks facing each other across the centre
place_macro -macro_name [[dict get $weight 0] getName] \
    -location [list [expr {$centre - $middle_channel / 2.0 - $symbol_width}] $band_y] -orientation MY
place_macro -macro_name [[dict get $weight 1] getName] \
    -location [list [expr {$centre + $middle_channel / 2.0}] $band_y] -orientation R0

# North rows: buffers 0 and 1 in the upper pair, 2 and 3 in the lower one
# The left SRAM of a pair is mirrored, so both have their pins on the channel
# in the middle of the column, where the symbol port's registers go.
set upper_y [expr {$core_top - $north_gap - $symbol_height}]
set lower_y [expr {$upper_y - $pair_gap - $symbol_height}]
for {set lane 0} {$lane < 8} {incr lane} {
    set x_centre [dict get $column_centre $lane]
    foreach {buffer y} [list 0 $upper_y 1 $upper_y 2 $lower_y 3 $lower_y] {
        if {$buffer % 2 == 0} {
            set x [expr {$x_centre - $middle_channel / 2.0 - $symbol_width}]
            set orientation MY
        } else {
            set x [expr {$x_centre + $middle_channel / 2.0}]
            set orientation R0
        }
        place_macro -macro_name [[dict get $symbol $lane $buffer] getName] -location [list $x $y] -orientation $orientation
    }
}
