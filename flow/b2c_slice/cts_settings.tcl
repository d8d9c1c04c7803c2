# Lane slice settings for the clock tree, repair and routing

# Clock tree
# Tree buffers take the first Vt, like the flops. Clock wires are estimated
# with M5's values, because the kit's default for clock nets has nearly three
# times M5's resistance and makes the tree look slower than it routes.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_wire_layer M5

# Delay-line SRAM
# Its clock pin is taken off the leaves of the CPRI tree and put on an earlier
# net of its own branch, so that its 50 ps hold needs few buffers.
set sram_clock_lead 60
# An SRAM pin that moves up its branch joins its new net directly.
set sram_clock_buffer {}
set sram_clock_buffer_delay 0

# Repair after the tree
# Hold is repaired at both corners with some slack in hand, because the top's
# flat timing read hold in a block a few ps worse than the block alone.
set setup_margin 0
set hold_margin 10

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

# Core inputs whose hold chains the ECO stage takes off before its repair
set trim_hold_inputs {bcast_valid bcast_kind bcast_tag[*] bcast_data[*] sbuf_rd_data[*] slot_start}

# Root muxes
# A second builder's buffer below a root mux that drives one goes (1), or
# stays (0).
set collapse_root_chains 1

# Inputs held by case analysis in every mode, whose trees no repair times:
# the ECO stage makes the delay cells there plain buffers
set case_tree_inputs {test_mode scan_en}
set case_tree_buffer BUFx2_ASAP7_75t_R

# Clock parts balanced again in the ECO stage (the top's only)
set routed_balance 0

# Shift mode
# The trees below the root muxes are built again from scan_clk, which
# balances the clock domains against each other for the shift.
set rebuild_shift_trees 1
