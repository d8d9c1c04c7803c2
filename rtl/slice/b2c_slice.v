// Lane slice: one lane in, one antenna stream out
module b2c_slice #(
    parameter WEIGHT_MULTIPLIERS = 1
) (
    input          lane_clk,
    input          lane_rst_n,
    input  [63:0]  lane_data,
    input  [7:0]   lane_ctrl,

    input          core_clk,
    input          core_rst_n,
    input          bcast_valid,
    input          bcast_kind,
    input  [15:0]  bcast_tag,
    input  [255:0] bcast_data,
    output         beam_valid,
    output [63:0]  beam_data,
    output [15:0]  beam_tag,
    output         beam_end,
    output         beam_fcs_ok,
    output         sbuf_rd_en,
    output [9:0]   sbuf_rd_addr,
    input  [255:0] sbuf_rd_data,
    output         sbuf_wr_en,
    output [9:0]   sbuf_wr_addr,
    output [255:0] sbuf_wr_data,
    input          slot_start,

    input          cpri_clk,
    input          cpri_rst_n,
    input          cpri_start,
    output [31:0]  cpri_iq,
    output         cpri_valid,

    input          ring_clk,
    input          ring_rst_n,
    input          ring_in_valid,
    input  [7:0]   ring_in_data,
    output         ring_out_valid,
    output [7:0]   ring_out_data,

    input          scan_clk,
    input          scan_en,
    input          test_mode,
    input  [3:0]   scan_in,
    output [3:0]   scan_out
);

    // Clock roots
    wire core_root;
    wire lane_root;
    wire cpri_root;
    wire ring_root;
    wire core_gated;

    b2c_clock_mux u_core_mux (
        .functional_clk (core_clk),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .clk_out        (core_root)
    );

    b2c_clock_mux u_lane_mux (
        .functional_clk (lane_clk),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .clk_out        (lane_root)
    );

    b2c_clock_mux u_cpri_mux (
        .functional_clk (cpri_clk),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .clk_out        (cpri_root)
    );

    b2c_clock_mux u_ring_mux (
        .functional_clk (ring_clk),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .clk_out        (ring_root)
    );

    // Resets
    // The core reset pin is registered like every other core port, which
    // adds the same cycle in all eight slices.
    reg  core_rst_q;
    wire lane_rst_sync_n;

    always @(posedge core_root) begin
        core_rst_q <= core_rst_n;
    end

    b2c_reset_sync u_lane_reset (
        .clk       (lane_root),
        .rst_in_n  (lane_rst_n),
        .rst_out_n (lane_rst_sync_n)
    );

    // Broadcast input register
    reg         bcast_valid_q;
    reg         bcast_kind_q;
    reg [15:0]  bcast_tag_q;
    reg [255:0] bcast_data_q;
    reg         slot_start_q;

    always @(posedge core_root) begin
        if (!core_rst_q) begin
            bcast_valid_q <= 1'b0;
            bcast_kind_q  <= 1'b0;
            bcast_tag_q   <= 16'd0;
            bcast_data_q  <= 256'd0;
            slot_start_q  <= 1'b0;
        end else begin
            bcast_valid_q <= bcast_valid;
            bcast_kind_q  <= bcast_kind;
            bcast_tag_q   <= bcast_tag;
            bcast_data_q  <= bcast_data;
            slot_start_q  <= slot_start;
        end
    end

    // Core registers
    wire        core_req;
    wire        core_write;
    wire [11:0] core_addr;
    wire [31:0] core_wdata;
    wire        core_ack;
    wire [31:0] core_rdata;
    wire [1:0]  core_status;
    wire [2:0]  antenna;
    wire        symbol_starved;

    b2c_slice_regs u_regs (
        .clk            (core_root),
        .rst_n          (core_rst_q),
        .vector_seen    (bcast_valid_q && !bcast_kind_q),
        .symbol_starved (symbol_starved),
        .slot_seen      (slot_start_q),
        .antenna        (antenna),
        .reg_req        (core_req),
        .reg_write      (core_write),
        .reg_addr       (core_addr),
        .reg_wdata      (core_wdata),
        .reg_ack        (core_ack),
        .reg_rdata      (core_rdata),
        .reg_status     (core_status)
    );

    // Lane side
    wire         pay_valid;
    wire         pay_start;
    wire [63:0]  pay_data;
    wire [3:0]   pay_count;
    wire         hdr_vlan;
    wire [3:0]   hdr_width;
    wire [3:0]   hdr_symbol;
    wire [9:0]   hdr_start_prb;
    wire [7:0]   hdr_num_prb;
    wire         end_valid;
    wire         end_ok;
    wire         prb_drop;
    wire         in_wr_valid;
    wire         in_wr_end;
    wire         in_wr_fcs_ok;
    wire [1:0]   in_wr_pairs;
    wire [15:0]  in_wr_tag;
    wire [127:0] in_wr_data;
    wire         in_wr_full;
    wire         in_wr_almost_full;
    wire         in_rd_valid;
    wire         in_rd_pop;
    wire         in_rd_end;
    wire         in_rd_fcs_ok;
    wire [1:0]   in_rd_pairs;
    wire [15:0]  in_rd_tag;
    wire [127:0] in_rd_data;
    wire         in_rd_lane_flush;
    wire         lane_req;
    wire         lane_write;
    wire [11:0]  lane_addr;
    wire [31:0]  lane_wdata;
    wire         lane_ack;
    wire [31:0]  lane_rdata;
    wire [1:0]   lane_status;

    b2c_lane_rx u_lane_rx (
        .lane_clk      (lane_root),
        .lane_rst_n    (lane_rst_sync_n),
        .test_mode     (test_mode),
        .lane_data     (lane_data),
        .lane_ctrl     (lane_ctrl),
        .pay_valid     (pay_valid),
        .pay_start     (pay_start),
        .pay_data      (pay_data),
        .pay_count     (pay_count),
        .hdr_vlan      (hdr_vlan),
        .hdr_width     (hdr_width),
        .hdr_symbol    (hdr_symbol),
        .hdr_start_prb (hdr_start_prb),
        .hdr_num_prb   (hdr_num_prb),
        .end_valid     (end_valid),
        .end_ok        (end_ok),
        .prb_drop      (prb_drop),
        .reg_req       (lane_req),
        .reg_write     (lane_write),
        .reg_addr      (lane_addr),
        .reg_ack       (lane_ack),
        .reg_rdata     (lane_rdata),
        .reg_status    (lane_status)
    );

    // Lane registers are read-only, so the write data is not wired.
    wire unused_lane_wdata = |lane_wdata;

    b2c_bfp_expand u_bfp_expand (
        .lane_clk       (lane_root),
        .lane_rst_n     (lane_rst_sync_n),
        .test_mode      (test_mode),
        .pay_valid      (pay_valid),
        .pay_start      (pay_start),
        .pay_data       (pay_data),
        .pay_count      (pay_count),
        .hdr_vlan       (hdr_vlan),
        .hdr_width      (hdr_width),
        .hdr_symbol     (hdr_symbol),
        .hdr_start_prb  (hdr_start_prb),
        .hdr_num_prb    (hdr_num_prb),
        .end_valid      (end_valid),
        .end_ok         (end_ok),
        .prb_drop       (prb_drop),
        .wr_valid       (in_wr_valid),
        .wr_end         (in_wr_end),
        .wr_fcs_ok      (in_wr_fcs_ok),
        .wr_pairs       (in_wr_pairs),
        .wr_tag         (in_wr_tag),
        .wr_data        (in_wr_data),
        .wr_full        (in_wr_full),
        .wr_almost_full (in_wr_almost_full)
    );

    b2c_ingress_fifo u_ingress_fifo (
        .lane_clk       (lane_root),
        .lane_rst_n     (lane_rst_sync_n),
        .test_mode      (test_mode),
        .wr_valid       (in_wr_valid),
        .wr_end         (in_wr_end),
        .wr_fcs_ok      (in_wr_fcs_ok),
        .wr_pairs       (in_wr_pairs),
        .wr_tag         (in_wr_tag),
        .wr_data        (in_wr_data),
        .wr_full        (in_wr_full),
        .wr_almost_full (in_wr_almost_full),
        .core_clk       (core_root),
        .core_rst_n     (core_rst_q),
        .rd_valid       (in_rd_valid),
        .rd_pop         (in_rd_pop),
        .rd_end         (in_rd_end),
        .rd_fcs_ok      (in_rd_fcs_ok),
        .rd_pairs       (in_rd_pairs),
        .rd_tag         (in_rd_tag),
        .rd_data        (in_rd_data),
        .rd_lane_flush  (in_rd_lane_flush)
    );

    b2c_beam_out u_beam_out (
        .core_clk      (core_root),
        .core_rst_n    (core_rst_q),
        .test_mode     (test_mode),
        .rd_valid      (in_rd_valid),
        .rd_pop        (in_rd_pop),
        .rd_end        (in_rd_end),
        .rd_fcs_ok     (in_rd_fcs_ok),
        .rd_pairs      (in_rd_pairs),
        .rd_tag        (in_rd_tag),
        .rd_data       (in_rd_data),
        .rd_lane_flush (in_rd_lane_flush),
        .beam_valid    (beam_valid),
        .beam_data     (beam_data),
        .beam_tag      (beam_tag),
        .beam_end      (beam_end),
        .beam_fcs_ok   (beam_fcs_ok)
    );

    // Weighting and transform on the gated core clock
    wire        weight_busy;
    wire        wt_valid;
    wire [31:0] wt_sample;
    wire [15:0] wt_tag;
    wire         ifft_clock_enable;
    wire         scheduler_need;
    wire         out_rd_req;
    wire [9:0]   out_rd_addr;
    wire         out_rd_grant;
    wire         out_rd_valid;
    wire [255:0] out_rd_data;
    wire [3:0]   set_state;
    wire [7:0]   set_symbol;
    wire [1:0]   set_swapped;
    wire [1:0]   set_gen;

    // Every enable term is a register output. The reset term keeps the gated
    // registers clocked while their synchronous reset is applied.
    wire core_gate_enable = bcast_valid_q || weight_busy || ifft_clock_enable || !core_rst_q;

    b2c_clock_gate u_core_gate (
        .clk         (core_root),
        .enable      (core_gate_enable),
        .test_enable (test_mode),
        .gated_clk   (core_gated)
    );

    b2c_weight #(
        .WEIGHT_MULTIPLIERS (WEIGHT_MULTIPLIERS)
    ) u_weight (
        .clk         (core_gated),
        .rst_n       (core_rst_q),
        .antenna     (antenna),
        .bcast_valid (bcast_valid_q),
        .bcast_kind  (bcast_kind_q),
        .bcast_tag   (bcast_tag_q),
        .bcast_data  (bcast_data_q),
        .busy        (weight_busy),
        .wt_valid    (wt_valid),
        .wt_sample   (wt_sample),
        .wt_tag      (wt_tag)
    );

    b2c_ifft u_ifft (
        .clk               (core_gated),
        .rst_n             (core_rst_q),
        .test_mode         (test_mode),
        .wt_valid          (wt_valid),
        .wt_sample         (wt_sample),
        .wt_tag            (wt_tag),
        .sbuf_rd_en        (sbuf_rd_en),
        .sbuf_rd_addr      (sbuf_rd_addr),
        .sbuf_rd_data      (sbuf_rd_data),
        .sbuf_wr_en        (sbuf_wr_en),
        .sbuf_wr_addr      (sbuf_wr_addr),
        .sbuf_wr_data      (sbuf_wr_data),
        .out_rd_req        (out_rd_req),
        .out_rd_addr       (out_rd_addr),
        .out_rd_grant      (out_rd_grant),
        .out_rd_valid      (out_rd_valid),
        .out_rd_data       (out_rd_data),
        .set_state         (set_state),
        .set_symbol        (set_symbol),
        .set_swapped       (set_swapped),
        .set_gen           (set_gen),
        .scheduler_need    (scheduler_need),
        .ifft_clock_enable (ifft_clock_enable)
    );

    // Output stream on the free core clock
    wire        eg_wr_valid;
    wire        eg_wr_ready;
    wire [34:0] eg_wr_data;
    wire        eg_flush;
    wire        cpri_discard;
    wire        cpri_discard_in_core;

    // Discard level of the delay line
    b2c_sync u_sync_discard (
        .clk (core_root),
        .d   (cpri_discard),
        .q   (cpri_discard_in_core)
    );

    b2c_cp_insert u_cp_insert (
        .clk            (core_root),
        .rst_n          (core_rst_q),
        .slot_start     (slot_start_q),
        .cpri_discard   (cpri_discard_in_core),
        .rd_req         (out_rd_req),
        .rd_addr        (out_rd_addr),
        .rd_grant       (out_rd_grant),
        .rd_valid       (out_rd_valid),
        .rd_data        (out_rd_data),
        .set_state      (set_state),
        .set_symbol     (set_symbol),
        .set_swapped    (set_swapped),
        .set_gen        (set_gen),
        .scheduler_need (scheduler_need),
        .eg_wr_valid    (eg_wr_valid),
        .eg_wr_ready    (eg_wr_ready),
        .eg_wr_data     (eg_wr_data),
        .eg_flush       (eg_flush),
        .starved        (symbol_starved)
    );

    // CPRI side
    wire        eg_rd_empty;
    wire [34:0] eg_rd_data;
    wire        eg_rd_en;
    wire        cpri_req;
    wire        cpri_write;
    wire [11:0] cpri_addr;
    wire [31:0] cpri_wdata;
    wire        cpri_ack;
    wire [31:0] cpri_rdata;
    wire [1:0]  cpri_status;

    b2c_egress_fifo u_egress_fifo (
        .core_clk    (core_root),
        .core_rst_n  (core_rst_q),
        .eg_wr_valid (eg_wr_valid),
        .eg_wr_ready (eg_wr_ready),
        .eg_wr_data  (eg_wr_data),
        .eg_flush    (eg_flush),
        .cpri_clk    (cpri_root),
        .cpri_rst_n  (cpri_rst_n),
        .rd_empty    (eg_rd_empty),
        .rd_data     (eg_rd_data),
        .rd_en       (eg_rd_en)
    );

    b2c_delay_line u_delay_line (
        .clk        (cpri_root),
        .rst_n      (cpri_rst_n),
        .test_mode  (test_mode),
        .cpri_start (cpri_start),
        .rd_empty   (eg_rd_empty),
        .rd_data    (eg_rd_data),
        .rd_en      (eg_rd_en),
        .cpri_iq    (cpri_iq),
        .cpri_valid (cpri_valid),
        .discard    (cpri_discard),
        .reg_req    (cpri_req),
        .reg_write  (cpri_write),
        .reg_addr   (cpri_addr),
        .reg_wdata  (cpri_wdata),
        .reg_ack    (cpri_ack),
        .reg_rdata  (cpri_rdata),
        .reg_status (cpri_status)
    );

    // Configuration ring
    b2c_ring_node #(
        .NODE_ID  (32'hB2C5_0001),
        .HAS_LANE (1)
    ) u_ring_node (
        .ring_clk       (ring_root),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .core_clk       (core_root),
        .core_rst_n     (core_rst_q),
        .core_req       (core_req),
        .core_write     (core_write),
        .core_addr      (core_addr),
        .core_wdata     (core_wdata),
        .core_ack       (core_ack),
        .core_rdata     (core_rdata),
        .core_status    (core_status),
        .cpri_clk       (cpri_root),
        .cpri_rst_n     (cpri_rst_n),
        .cpri_req       (cpri_req),
        .cpri_write     (cpri_write),
        .cpri_addr      (cpri_addr),
        .cpri_wdata     (cpri_wdata),
        .cpri_ack       (cpri_ack),
        .cpri_rdata     (cpri_rdata),
        .cpri_status    (cpri_status),
        .lane_clk       (lane_root),
        .lane_rst_n     (lane_rst_sync_n),
        .lane_req       (lane_req),
        .lane_write     (lane_write),
        .lane_addr      (lane_addr),
        .lane_wdata     (lane_wdata),
        .lane_ack       (lane_ack),
        .lane_rdata     (lane_rdata),
        .lane_status    (lane_status)
    );

    // Scan chains are stitched after placement.
    assign scan_out = 4'b0000;

    wire unused_scan = scan_en | (|scan_in);

endmodule
