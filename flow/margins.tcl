# Margins of the flow's own over the constraints
# Sign-off's extraction gives the trunk's 0.160 um wires the resistance of
# default-width ones, so it puts the slices' clock later against the top's
# parts than the flow's extraction does (84 ps at FF on one slice pin of R10's
# trial). Paths captured at the slices' core_clk pins are repaired for hold
# with slice_hold_margin ps more uncertainty than the constraints' 8 ps, and
# the registers that margin_setup_ports reach first for setup with
# port_setup_margin ps more than the constraints give core_clk. The same
# extraction puts the slices' clock pins 64 to 68 ps later than the flow does
# (layout R14, run S24), which costs paths from the slices' outputs up to
# 54 ps of setup, so the core_clk registers that those outputs reach first get
# slice_setup_margin ps more as well. In the tree stage core_clk reaches no
# register until its trunks are built, so a register with no clock yet is
# taken as one of core_clk's.
if {[info exists slice_hold_margin]} {
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold [expr {8.0 + $slice_hold_margin}] [get_pins u_slice*/core_clk]
    }
    set_mode func
    set first {}
    foreach pin [get_fanout -from [get_ports $margin_setup_ports] -endpoints_only -flat] {
        lappend first [get_pins [get_full_name [$pin instance]]/CLK]
    }
    set_clock_uncertainty -setup [expr {28.24 + $port_setup_margin}] $first
}
if {[info exists slice_setup_margin]} {
    set_mode func
    set first {}
    set outputs [get_pins -of_objects [get_cells u_slice*] -filter "direction==output"]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
        if {[llength $clock_pin] == 0} continue
        set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
        if {[llength $clocks] && "core_clk" ni $clocks} continue
        lappend first $clock_pin
    }
    puts "slice_setup_margin: [llength $first] registers"
    set_clock_uncertainty -setup [expr {28.24 + $slice_setup_margin}] $first
}
