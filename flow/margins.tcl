# Margins of the flow's own over the constraints
# Sign-off's extraction gives the trunk's 0.160 um wires the resistance of
# default-width ones, so it puts the slices' clock later against the top's
# parts than the flow's extraction does (84 ps at FF on one slice pin of R10's
# trial). Paths captured at the slices' core_clk pins are repaired for hold
# with slice_hold_margin ps more uncertainty than the constraints' 8 ps, and
# the registers that margin_setup_ports reach first for setup with
# port_setup_margin ps more than the constraints give core_clk.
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
