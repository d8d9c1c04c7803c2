# Delay-line SRAM
# It sits in the south-east corner of the core with its pins, all on its west
# side, facing the logic. There it is next to the CPRI pins on the east edge
# and clear of the north edge, whose pins bring the symbol-buffer and
# broadcast buses down into the transform and the weighting unit.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set width [ord::dbu_to_microns [$master getWidth]]
    place_macro -macro_name [$inst getName] \
        -location [list [expr {$core_right - $width}] [expr {$core_bottom + $sram_south_gap}]] \
        -orientation R0
}
