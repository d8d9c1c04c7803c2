# Delay-line SRAM
# It sits flush with the east edge of the core with its pins, all on its west
# side, facing the logic. A band of rows above it lets the north pins drop
# straight into logic instead of onto its M1 to M4 blockage.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    place_macro -macro_name [$inst getName] \
        -location [list [expr {$core_right - $width}] [expr {$core_top - $sram_north_gap - $height}]] \
        -orientation R0
}
