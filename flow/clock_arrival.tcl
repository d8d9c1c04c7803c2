# Clock arrivals at pins, for the clock tree and ECO stages

# The functional mode's arrival of the rising clock edge at a pin: the late
# one at the slow corner, or the early one at the fast corner. A pin's arrival
# property gives the extreme over every scene, which at the top is the shift
# mode's: scan_clk reached the top's registers 1.2 ns after core_clk did.
proc clock_arrival {pin side} {
    set scene [expr {$side eq "max" ? "func_slow" : "func_fast"}]
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 $pin
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} [string trim $line] -> early late]} {
            return [expr {$side eq "max" ? $late : $early}]
        }
    }
    error "no rising clock arrival at [get_full_name $pin] in $scene"
}

proc mean_arrival {pins side} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin $side]}]
    }
    expr {$total / [llength $pins]}
}
