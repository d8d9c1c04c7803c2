# Pins where release 1.0 put them
# The top's pins are part of its hand-off, so they stay at the positions of
# release 1.0 whatever the netlist: left to the pin placer within their
# regions, they moved whenever synthesis changed the netlist.
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
set pin_depth 0.084
set pin_width 0.024
set positions [open flow/b2c_top/pins_released.txt]
set placed 0
foreach line [split [read $positions] \n] {
    if {[regexp {^(north|south|west|east)\s+([0-9.]+)\s+(\S+)\s+(\S+)$} [string trim $line] -> edge at layer name]} {
        switch $edge {
            north {
                set location [list $at [expr {$die_height - $pin_depth / 2}]]
                set size [list $pin_width $pin_depth]
            }
            south {
                set location [list $at [expr {$pin_depth / 2}]]
                set size [list $pin_width $pin_depth]
            }
            west {
                set location [list [expr {$pin_depth / 2}] $at]
                set size [list $pin_depth $pin_width]
            }
            east {
                error "pins: no pin of the top is on the east edge"
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr placed
    }
}
close $positions
if {$placed != [llength [get_ports *]]} {
    error "pins: $placed positions for [llength [get_ports *]] ports"
}
