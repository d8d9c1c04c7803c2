# Converter top settings for the clock tree, repair and routing

# Clock tree
# Tree buffers take the first Vt, like the flops. Clock wires are estimated
# with M5's values, because the kit's default for clock nets has nearly three
# times M5's resistance and makes the tree look slower than it routes.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_wire_layer M5

# SRAMs
# Each SRAM's clock pin is taken off the leaves of its tree and put on an
# earlier net of its own branch, so that its 50 ps hold needs few buffers.
set sram_clock_lead 60
# An SRAM's clock pin gets a buffer of its own, which moves up the branch and
# stands beside the driver of the net that it joins. Moved itself, the pin
# loaded that net with 25 fF and the wire to the SRAM, delaying every register
# below the net's driver: the latest register of the top in R9 sat below such
# a net. The first net tried is the lowest whose driver comes this much
# before the aim (ps); the flow then measures the lead.
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_buffer_delay 40

# Repair after the tree
# Hold is repaired at both corners with some slack in hand. Setup repair
# aims 20 ps past zero, and hold repair keeps that much: sign-off read the
# path from slot_strobe 15 ps worse than the flow (-12.1 ps against +2.7 ps,
# run S7), where hold buffers had used up the setup slack.
set setup_margin 20
set hold_margin 10

# Trees of the inputs held by case analysis in every mode, which no repair
# times, and the cell for them. The scan inputs are data in the shift mode
# and keep their hold cells: one that had become a buffer left sign-off's
# shift hold at FF 1.4 ps short, from scan_in[6] to u_slice1/scan_in[2]
# (layout R12's trial).
set case_tree_inputs {test_mode scan_en}
set case_tree_buffer BUFx2_ASAP7_75t_R

# Wires over the slices (flow/eco.tcl): a load pin over crossing_slew_limit
# ps, at the end of a wire longer than crossing_min_span um, gets a
# crossing_buffer in a row near the wire's middle. The limit is 250 ps
# against the constraints' 320, since sign-off read up to 18 % more slew on
# such wires than the flow (layout R12's trial).
set crossing_slew_limit 250
set crossing_min_span 150
set crossing_buffer BUFx12f_ASAP7_75t_L

# Global route
# Global routing leaves this share of each layer's tracks to detailed
# routing, as the kit's own setting does.
set route_adjustment 0.25

# Fill
# Fill must match the implant of the cells beside it, so both Vts are listed.
set filler_cells {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}

# Root muxes
# A second builder's buffer below a root mux that drives one goes (1), or
# stays (0).
set collapse_root_chains 0

# Margins over the constraints for sign-off's extraction (flow/margins.tcl)
set slice_hold_margin 50
set margin_setup_ports {slot_strobe}
set port_setup_margin 25
set slice_setup_margin 40

# Clock parts balanced again in the ECO stage on the routed wires (1), or not
set routed_balance 1

# Shift mode
# The trees below the root muxes are built again from scan_clk, which
# balances the clock domains against each other for the shift. Without it,
# hold repair left 110 ps of shift hold misses after 4,900 buffers.
set rebuild_shift_trees 1
