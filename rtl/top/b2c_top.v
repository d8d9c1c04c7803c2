// Converter top: eight lane slices, deskew and release, broadcast, weight banks and symbol buffers
module b2c_top (
    input          lane_clk0,
    input          lane0_rst_n,
    input  [63:0]  lane0_data,
    input  [7:0]   lane0_ctrl,
    input          lane_clk1,
    input          lane1_rst_n,
    input  [63:0]  lane1_data,
    input  [7:0]   lane1_ctrl,
    input          lane_clk2,
    input          lane2_rst_n,
    input  [63:0]  lane2_data,
    input  [7:0]   lane2_ctrl,
    input          lane_clk3,
    input          lane3_rst_n,
    input  [63:0]  lane3_data,
    input  [7:0]   lane3_ctrl,
    input          lane_clk4,
    input          lane4_rst_n,
    input  [63:0]  lane4_data,
    input  [7:0]   lane4_ctrl,
    input          lane_clk5,
    input          lane5_rst_n,
    input  [63:0]  lane5_data,
    input  [7:0]   lane5_ctrl,
    input          lane_clk6,
    input          lane6_rst_n,
    input  [63:0]  lane6_data,
    input  [7:0]   lane6_ctrl,
    input          lane_clk7,
    input          lane7_rst_n,
    input  [63:0]  lane7_data,
    input  [7:0]   lane7_ctrl,
    output [31:0]  cpri0_iq,
    output         cpri0_valid,
    output [31:0]  cpri1_iq,
    output         cpri1_valid,
    output [31:0]  cpri2_iq,
    output         cpri2_valid,
    output [31:0]  cpri3_iq,
    output         cpri3_valid,
    output [31:0]  cpri4_iq,
    output         cpri4_valid,
    output [31:0]  cpri5_iq,
    output         cpri5_valid,
    output [31:0]  cpri6_iq,
    output         cpri6_valid,
    output [31:0]  cpri7_iq,
    output         cpri7_valid,
    input          cpri_clk,
    input          cpri_rst_n,
    input  [7:0]   ring_in_data,
    input          ring_in_valid,
    output [7:0]   ring_out_data,
    output         ring_out_valid,
    input          ring_clk,
    input          ring_rst_n,
    input          slot_strobe,
    input          core_clk,
    input          core_rst_n,
    input          scan_clk,
    input          scan_en,
    input          test_mode,
    input  [35:0]  scan_in,
    output [35:0]  scan_out
);

    // Clock roots of the top's own registers and SRAMs
    // Each slice selects scan_clk behind its own mux and takes the functional
    // clocks straight from the ports, so that a clock passes one mux on its
    // way to any register and the slices' pins sit early on the trees.
    wire core_root;
    wire cpri_root;
    wire ring_root;

    b2c_clock_mux u_core_mux (
        .functional_clk (core_clk),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .clk_out        (core_root)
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

    // Resets: one synchronizer per domain, then three stages to every slice and unit
    wire       core_rst_sync_n;
    wire       cpri_rst_sync_n;
    wire       ring_rst_sync_n;
    wire [28:0] core_rst_n_copy;
    wire [8:0] cpri_rst_n_copy;
    wire [8:0] ring_rst_n_copy;

    b2c_reset_sync u_core_reset_sync (
        .clk       (core_root),
        .rst_in_n  (core_rst_n),
        .rst_out_n (core_rst_sync_n)
    );

    b2c_reset_sync u_cpri_reset_sync (
        .clk       (cpri_root),
        .rst_in_n  (cpri_rst_n),
        .rst_out_n (cpri_rst_sync_n)
    );

    b2c_reset_sync u_ring_reset_sync (
        .clk       (ring_root),
        .rst_in_n  (ring_rst_n),
        .rst_out_n (ring_rst_sync_n)
    );

    // Core copies: slices 0 to 7, deskew lanes 0 to 7, symbol ports 0 to 7,
    // then the release, broadcast, weight banks, slot timing and registers.
    b2c_reset_stages #(
        .COPIES  (29),
        .QUARTER ({2'd1, 2'd1, 2'd2, 2'd2, 2'd1,
                   2'd3, 2'd3, 2'd2, 2'd2, 2'd1, 2'd1, 2'd0, 2'd0,
                   2'd3, 2'd3, 2'd2, 2'd2, 2'd1, 2'd1, 2'd0, 2'd0,
                   2'd3, 2'd3, 2'd2, 2'd2, 2'd1, 2'd1, 2'd0, 2'd0})
    ) u_core_reset_stages (
        .clk        (core_root),
        .rst_sync_n (core_rst_sync_n),
        .rst_n      (core_rst_n_copy)
    );

    b2c_reset_stages #(
        .COPIES  (9),
        .QUARTER ({2'd1, 2'd3, 2'd3, 2'd2, 2'd2, 2'd1, 2'd1, 2'd0, 2'd0})
    ) u_cpri_reset_stages (
        .clk        (cpri_root),
        .rst_sync_n (cpri_rst_sync_n),
        .rst_n      (cpri_rst_n_copy)
    );

    b2c_reset_stages #(
        .COPIES  (9),
        .QUARTER ({2'd0, 2'd3, 2'd3, 2'd2, 2'd2, 2'd1, 2'd1, 2'd0, 2'd0})
    ) u_ring_reset_stages (
        .clk        (ring_root),
        .rst_sync_n (ring_rst_sync_n),
        .rst_n      (ring_rst_n_copy)
    );

    wire core_rst_release_n = core_rst_n_copy[24];
    wire core_rst_broadcast_n = core_rst_n_copy[25];
    wire core_rst_bank_n = core_rst_n_copy[26];
    wire core_rst_timing_n = core_rst_n_copy[27];
    wire core_rst_regs_n = core_rst_n_copy[28];
    wire cpri_rst_top_n = cpri_rst_n_copy[8];
    wire ring_rst_top_n = ring_rst_n_copy[8];

    // Configuration ring: top node, slices 0 to 7, output register
    wire [8:0]  ring_valid;
    wire [71:0] ring_data;
    wire        core_req;
    wire        core_write;
    wire [11:0] core_addr;
    wire [31:0] core_wdata;
    wire        core_ack;
    wire [31:0] core_rdata;
    wire [1:0]  core_status;
    wire        cpri_req;
    wire        cpri_write;
    wire [11:0] cpri_addr;
    wire [31:0] cpri_wdata;
    wire        cpri_ack;
    wire [31:0] cpri_rdata;
    wire [1:0]  cpri_status;
    wire        lane_req_unused;
    wire        lane_write_unused;
    wire [11:0] lane_addr_unused;
    wire [31:0] lane_wdata_unused;

    // The top node has no lane registers and answers lane addresses with status 3 itself.
    b2c_ring_node #(
        .NODE_ID  (32'hB2C0_0001),
        .HAS_LANE (0)
    ) u_ring_node (
        .ring_clk       (ring_root),
        .ring_rst_n     (ring_rst_top_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_valid[0]),
        .ring_out_data  (ring_data[7:0]),
        .core_clk       (core_root),
        .core_rst_n     (core_rst_regs_n),
        .core_req       (core_req),
        .core_write     (core_write),
        .core_addr      (core_addr),
        .core_wdata     (core_wdata),
        .core_ack       (core_ack),
        .core_rdata     (core_rdata),
        .core_status    (core_status),
        .cpri_clk       (cpri_root),
        .cpri_rst_n     (cpri_rst_top_n),
        .cpri_req       (cpri_req),
        .cpri_write     (cpri_write),
        .cpri_addr      (cpri_addr),
        .cpri_wdata     (cpri_wdata),
        .cpri_ack       (cpri_ack),
        .cpri_rdata     (cpri_rdata),
        .cpri_status    (cpri_status),
        .lane_clk       (ring_root),
        .lane_rst_n     (ring_rst_top_n),
        .lane_req       (lane_req_unused),
        .lane_write     (lane_write_unused),
        .lane_addr      (lane_addr_unused),
        .lane_wdata     (lane_wdata_unused),
        .lane_ack       (1'b0),
        .lane_rdata     (32'd0),
        .lane_status    (2'd0)
    );

    reg       ring_out_valid_q;
    reg [7:0] ring_out_data_q;

    always @(posedge ring_root) begin
        if (!ring_rst_top_n) begin
            ring_out_valid_q <= 1'b0;
            ring_out_data_q <= 8'd0;
        end else begin
            ring_out_valid_q <= ring_valid[8];
            ring_out_data_q <= ring_data[71:64];
        end
    end

    assign ring_out_valid = ring_out_valid_q;
    assign ring_out_data = ring_out_data_q;

    // Core registers
    wire [15:0]  rel_offset;
    wire [4:0]   rel_pace;
    wire [18:0]  out_start;
    wire [4:0]   tdd_period;
    wire [223:0] ul_mask;
    wire [31:0]  slot_count;
    wire         bank_req;
    wire         bank_write;
    wire [3:0]   bank_index;
    wire [31:0]  bank_wdata;
    wire [31:0]  bank_rdata;
    wire [1:0]   bank_status;
    wire [1:0]   count_select;
    wire [255:0] count_value;

    b2c_core_regs u_core_regs (
        .clk          (core_root),
        .rst_n        (core_rst_regs_n),
        .test_mode    (test_mode),
        .bus_req      (core_req),
        .bus_write    (core_write),
        .bus_addr     (core_addr),
        .bus_wdata    (core_wdata),
        .bus_ack      (core_ack),
        .bus_rdata    (core_rdata),
        .bus_status   (core_status),
        .rel_offset   (rel_offset),
        .rel_pace     (rel_pace),
        .out_start    (out_start),
        .tdd_period   (tdd_period),
        .ul_mask      (ul_mask),
        .slot_count   (slot_count),
        .bank_req     (bank_req),
        .bank_write   (bank_write),
        .bank_index   (bank_index),
        .bank_wdata   (bank_wdata),
        .bank_rdata   (bank_rdata),
        .bank_status  (bank_status),
        .count_select (count_select),
        .count_value  (count_value)
    );

    // Slot and CPRI timing
    wire       strobe_level;
    wire       symbol_start;
    wire       symbol_soon;
    wire [3:0] symbol_index;
    wire       symbol_uplink;
    wire       symbol_first;
    wire [7:0] slice_slot_start;
    wire [7:0] slice_cpri_start;

    b2c_slot_timing u_slot_timing (
        .clk           (core_root),
        .rst_n         (core_rst_timing_n),
        .slot_strobe   (slot_strobe),
        .rel_offset    (rel_offset),
        .out_start     (out_start),
        .tdd_period    (tdd_period),
        .ul_mask       (ul_mask),
        .strobe_level (strobe_level),
        .slot_count    (slot_count),
        .symbol_start  (symbol_start),
        .symbol_soon   (symbol_soon),
        .symbol_index  (symbol_index),
        .symbol_uplink (symbol_uplink),
        .symbol_first  (symbol_first),
        .slot_start    (slice_slot_start)
    );

    b2c_cpri_timing u_cpri_timing (
        .clk           (cpri_root),
        .rst_n         (cpri_rst_top_n),
        .strobe_level (strobe_level),
        .bus_req       (cpri_req),
        .bus_write     (cpri_write),
        .bus_addr      (cpri_addr),
        .bus_wdata     (cpri_wdata),
        .bus_ack       (cpri_ack),
        .bus_rdata     (cpri_rdata),
        .bus_status    (cpri_status),
        .cpri_start    (slice_cpri_start)
    );

    // Release and weight rows
    wire         request_valid;
    wire         request_send;
    wire [7:0]   request_address;
    wire [3:0]   release_symbol;
    wire [10:0]  release_word;
    wire [7:0]   release_offset;
    wire [7:0]   release_offset_next;
    wire [511:0] lane_word;
    wire [7:0]   lane_present;
    wire         row_request;
    wire [4:0]   row_group;
    wire         row_new_slot;
    wire         vector_soon;
    wire         row_valid;
    wire [7:0]   row_word;
    wire         row_unit;
    wire         row_bank;
    wire [511:0] row_complement;
    wire         release_valid;
    wire         release_kind;
    wire [15:0]  release_tag;
    wire [255:0] release_data;

    b2c_release u_release (
        .clk                 (core_root),
        .rst_n               (core_rst_release_n),
        .test_mode           (test_mode),
        .symbol_start        (symbol_start),
        .symbol_soon         (symbol_soon),
        .symbol_index        (symbol_index),
        .symbol_uplink       (symbol_uplink),
        .symbol_first        (symbol_first),
        .rel_pace            (rel_pace),
        .request_valid       (request_valid),
        .request_send        (request_send),
        .request_address     (request_address),
        .release_symbol      (release_symbol),
        .release_word        (release_word),
        .release_offset      (release_offset),
        .release_offset_next (release_offset_next),
        .lane_word           (lane_word),
        .lane_present        (lane_present),
        .row_request         (row_request),
        .row_group           (row_group),
        .row_new_slot        (row_new_slot),
        .vector_soon         (vector_soon),
        .row_valid           (row_valid),
        .row_word            (row_word),
        .row_unit            (row_unit),
        .row_bank            (row_bank),
        .row_complement      (row_complement),
        .release_valid       (release_valid),
        .release_kind        (release_kind),
        .release_tag         (release_tag),
        .release_data        (release_data)
    );

    b2c_weight_bank u_weight_bank (
        .clk            (core_root),
        .rst_n          (core_rst_bank_n),
        .test_mode      (test_mode),
        .bus_req        (bank_req),
        .bus_write      (bank_write),
        .bus_index      (bank_index),
        .bus_wdata      (bank_wdata),
        .bus_rdata      (bank_rdata),
        .bus_status     (bank_status),
        .row_request    (row_request),
        .row_group      (row_group),
        .row_new_slot   (row_new_slot),
        .vector_soon    (vector_soon),
        .row_valid      (row_valid),
        .row_word       (row_word),
        .row_unit       (row_unit),
        .row_bank       (row_bank),
        .row_complement (row_complement)
    );

    // Broadcast
    wire [7:0]    bcast_valid;
    wire [7:0]    bcast_kind;
    wire [127:0]  bcast_tag;
    wire [2047:0] bcast_data;

    b2c_broadcast u_broadcast (
        .clk           (core_root),
        .rst_n         (core_rst_broadcast_n),
        .test_mode     (test_mode),
        .release_valid (release_valid),
        .release_kind  (release_kind),
        .release_tag   (release_tag),
        .release_data  (release_data),
        .bcast_valid   (bcast_valid),
        .bcast_kind    (bcast_kind),
        .bcast_tag     (bcast_tag),
        .bcast_data    (bcast_data)
    );

    // Lane deskew and symbol ports, one of each per slice
    wire [7:0]    beam_valid;
    wire [511:0]  beam_data;
    wire [127:0]  beam_tag;
    wire [7:0]    beam_end;
    wire [7:0]    beam_fcs_ok;
    wire [7:0]    sbuf_rd_en;
    wire [79:0]   sbuf_rd_addr;
    wire [2047:0] sbuf_rd_data;
    wire [7:0]    sbuf_wr_en;
    wire [79:0]   sbuf_wr_addr;
    wire [2047:0] sbuf_wr_data;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : gen_lane
            b2c_deskew u_deskew (
                .clk                 (core_root),
                .rst_n               (core_rst_n_copy[8 + lane]),
                .test_mode           (test_mode),
                .beam_valid          (beam_valid[lane]),
                .beam_data           (beam_data[64 * lane +: 64]),
                .beam_tag            (beam_tag[16 * lane +: 16]),
                .beam_end            (beam_end[lane]),
                .beam_fcs_ok         (beam_fcs_ok[lane]),
                .request_valid       (request_valid),
                .request_send        (request_send),
                .request_address     (request_address),
                .release_symbol      (release_symbol),
                .release_word        (release_word),
                .release_offset      (release_offset),
                .release_offset_next (release_offset_next),
                .read_word           (lane_word[64 * lane +: 64]),
                .read_present        (lane_present[lane]),
                .count_select        (count_select),
                .count_value         (count_value[32 * lane +: 32])
            );

            b2c_symbol_port u_symbol_port (
                .clk       (core_root),
                .rst_n     (core_rst_n_copy[16 + lane]),
                .test_mode (test_mode),
                .rd_en     (sbuf_rd_en[lane]),
                .rd_addr   (sbuf_rd_addr[10 * lane +: 10]),
                .wr_en     (sbuf_wr_en[lane]),
                .wr_addr   (sbuf_wr_addr[10 * lane +: 10]),
                .wr_data   (sbuf_wr_data[256 * lane +: 256]),
                .rd_data   (sbuf_rd_data[256 * lane +: 256])
            );
        end
    endgenerate

    // Lane slices
    b2c_slice u_slice0 (
        .lane_clk       (lane_clk0),
        .lane_rst_n     (lane0_rst_n),
        .lane_data      (lane0_data),
        .lane_ctrl      (lane0_ctrl),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n_copy[0]),
        .bcast_valid    (bcast_valid[0]),
        .bcast_kind     (bcast_kind[0]),
        .bcast_tag      (bcast_tag[15:0]),
        .bcast_data     (bcast_data[255:0]),
        .beam_valid     (beam_valid[0]),
        .beam_data      (beam_data[63:0]),
        .beam_tag       (beam_tag[15:0]),
        .beam_end       (beam_end[0]),
        .beam_fcs_ok    (beam_fcs_ok[0]),
        .sbuf_rd_en     (sbuf_rd_en[0]),
        .sbuf_rd_addr   (sbuf_rd_addr[9:0]),
        .sbuf_rd_data   (sbuf_rd_data[255:0]),
        .sbuf_wr_en     (sbuf_wr_en[0]),
        .sbuf_wr_addr   (sbuf_wr_addr[9:0]),
        .sbuf_wr_data   (sbuf_wr_data[255:0]),
        .slot_start     (slice_slot_start[0]),
        .cpri_clk       (cpri_clk),
        .cpri_rst_n     (cpri_rst_n_copy[0]),
        .cpri_start     (slice_cpri_start[0]),
        .cpri_iq        (cpri0_iq),
        .cpri_valid     (cpri0_valid),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n_copy[0]),
        .ring_in_valid  (ring_valid[0]),
        .ring_in_data   (ring_data[7:0]),
        .ring_out_valid (ring_valid[1]),
        .ring_out_data  (ring_data[15:8]),
        .scan_clk       (scan_clk),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0])
    );

    b2c_slice u_slice1 (
        .lane_clk       (lane_clk1),
        .lane_rst_n     (lane1_rst_n),
        .lane_data      (lane1_data),
        .lane_ctrl      (lane1_ctrl),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n_copy[1]),
        .bcast_valid    (bcast_valid[1]),
        .bcast_kind     (bcast_kind[1]),
        .bcast_tag      (bcast_tag[31:16]),
        .bcast_data     (bcast_data[511:256]),
        .beam_valid     (beam_valid[1]),
        .beam_data      (beam_data[127:64]),
        .beam_tag       (beam_tag[31:16]),
        .beam_end       (beam_end[1]),
        .beam_fcs_ok    (beam_fcs_ok[1]),
        .sbuf_rd_en     (sbuf_rd_en[1]),
        .sbuf_rd_addr   (sbuf_rd_addr[19:10]),
        .sbuf_rd_data   (sbuf_rd_data[511:256]),
        .sbuf_wr_en     (sbuf_wr_en[1]),
        .sbuf_wr_addr   (sbuf_wr_addr[19:10]),
        .sbuf_wr_data   (sbuf_wr_data[511:256]),
        .slot_start     (slice_slot_start[1]),
        .cpri_clk       (cpri_clk),
        .cpri_rst_n     (cpri_rst_n_copy[1]),
        .cpri_start     (slice_cpri_start[1]),
        .cpri_iq        (cpri1_iq),
        .cpri_valid     (cpri1_valid),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n_copy[1]),
        .ring_in_valid  (ring_valid[1]),
        .ring_in_data   (ring_data[15:8]),
        .ring_out_valid (ring_valid[2]),
        .ring_out_data  (ring_data[23:16]),
        .scan_clk       (scan_clk),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4])
    );

    b2c_slice u_slice2 (
        .lane_clk       (lane_clk2),
        .lane_rst_n     (lane2_rst_n),
        .lane_data      (lane2_data),
        .lane_ctrl      (lane2_ctrl),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n_copy[2]),
        .bcast_valid    (bcast_valid[2]),
        .bcast_kind     (bcast_kind[2]),
        .bcast_tag      (bcast_tag[47:32]),
        .bcast_data     (bcast_data[767:512]),
        .beam_valid     (beam_valid[2]),
        .beam_data      (beam_data[191:128]),
        .beam_tag       (beam_tag[47:32]),
        .beam_end       (beam_end[2]),
        .beam_fcs_ok    (beam_fcs_ok[2]),
        .sbuf_rd_en     (sbuf_rd_en[2]),
        .sbuf_rd_addr   (sbuf_rd_addr[29:20]),
        .sbuf_rd_data   (sbuf_rd_data[767:512]),
        .sbuf_wr_en     (sbuf_wr_en[2]),
        .sbuf_wr_addr   (sbuf_wr_addr[29:20]),
        .sbuf_wr_data   (sbuf_wr_data[767:512]),
        .slot_start     (slice_slot_start[2]),
        .cpri_clk       (cpri_clk),
        .cpri_rst_n     (cpri_rst_n_copy[2]),
        .cpri_start     (slice_cpri_start[2]),
        .cpri_iq        (cpri2_iq),
        .cpri_valid     (cpri2_valid),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n_copy[2]),
        .ring_in_valid  (ring_valid[2]),
        .ring_in_data   (ring_data[23:16]),
        .ring_out_valid (ring_valid[3]),
        .ring_out_data  (ring_data[31:24]),
        .scan_clk       (scan_clk),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8])
    );

    b2c_slice u_slice3 (
        .lane_clk       (lane_clk3),
        .lane_rst_n     (lane3_rst_n),
        .lane_data      (lane3_data),
        .lane_ctrl      (lane3_ctrl),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n_copy[3]),
        .bcast_valid    (bcast_valid[3]),
        .bcast_kind     (bcast_kind[3]),
        .bcast_tag      (bcast_tag[63:48]),
        .bcast_data     (bcast_data[1023:768]),
        .beam_valid     (beam_valid[3]),
        .beam_data      (beam_data[255:192]),
        .beam_tag       (beam_tag[63:48]),
        .beam_end       (beam_end[3]),
        .beam_fcs_ok    (beam_fcs_ok[3]),
        .sbuf_rd_en     (sbuf_rd_en[3]),
        .sbuf_rd_addr   (sbuf_rd_addr[39:30]),
        .sbuf_rd_data   (sbuf_rd_data[1023:768]),
        .sbuf_wr_en     (sbuf_wr_en[3]),
        .sbuf_wr_addr   (sbuf_wr_addr[39:30]),
        .sbuf_wr_data   (sbuf_wr_data[1023:768]),
        .slot_start     (slice_slot_start[3]),
        .cpri_clk       (cpri_clk),
        .cpri_rst_n     (cpri_rst_n_copy[3]),
        .cpri_start     (slice_cpri_start[3]),
        .cpri_iq        (cpri3_iq),
        .cpri_valid     (cpri3_valid),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n_copy[3]),
        .ring_in_valid  (ring_valid[3]),
        .ring_in_data   (ring_data[31:24]),
        .ring_out_valid (ring_valid[4]),
        .ring_out_data  (ring_data[39:32]),
        .scan_clk       (scan_clk),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12])
    );

    b2c_slice u_slice4 (
        .lane_clk       (lane_clk4),
        .lane_rst_n     (lane4_rst_n),
        .lane_data      (lane4_data),
        .lane_ctrl      (lane4_ctrl),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n_copy[4]),
        .bcast_valid    (bcast_valid[4]),
        .bcast_kind     (bcast_kind[4]),
        .bcast_tag      (bcast_tag[79:64]),
        .bcast_data     (bcast_data[1279:1024]),
        .beam_valid     (beam_valid[4]),
        .beam_data      (beam_data[319:256]),
        .beam_tag       (beam_tag[79:64]),
        .beam_end       (beam_end[4]),
        .beam_fcs_ok    (beam_fcs_ok[4]),
        .sbuf_rd_en     (sbuf_rd_en[4]),
        .sbuf_rd_addr   (sbuf_rd_addr[49:40]),
        .sbuf_rd_data   (sbuf_rd_data[1279:1024]),
        .sbuf_wr_en     (sbuf_wr_en[4]),
        .sbuf_wr_addr   (sbuf_wr_addr[49:40]),
        .sbuf_wr_data   (sbuf_wr_data[1279:1024]),
        .slot_start     (slice_slot_start[4]),
        .cpri_clk       (cpri_clk),
        .cpri_rst_n     (cpri_rst_n_copy[4]),
        .cpri_start     (slice_cpri_start[4]),
        .cpri_iq        (cpri4_iq),
        .cpri_valid     (cpri4_valid),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n_copy[4]),
        .ring_in_valid  (ring_valid[4]),
        .ring_in_data   (ring_data[39:32]),
        .ring_out_valid (ring_valid[5]),
        .ring_out_data  (ring_data[47:40]),
        .scan_clk       (scan_clk),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[19:16]),
        .scan_out       (scan_out[19:16])
    );

    b2c_slice u_slice5 (
        .lane_clk       (lane_clk5),
        .lane_rst_n     (lane5_rst_n),
        .lane_data      (lane5_data),
        .lane_ctrl      (lane5_ctrl),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n_copy[5]),
        .bcast_valid    (bcast_valid[5]),
        .bcast_kind     (bcast_kind[5]),
        .bcast_tag      (bcast_tag[95:80]),
        .bcast_data     (bcast_data[1535:1280]),
        .beam_valid     (beam_valid[5]),
        .beam_data      (beam_data[383:320]),
        .beam_tag       (beam_tag[95:80]),
        .beam_end       (beam_end[5]),
        .beam_fcs_ok    (beam_fcs_ok[5]),
        .sbuf_rd_en     (sbuf_rd_en[5]),
        .sbuf_rd_addr   (sbuf_rd_addr[59:50]),
        .sbuf_rd_data   (sbuf_rd_data[1535:1280]),
        .sbuf_wr_en     (sbuf_wr_en[5]),
        .sbuf_wr_addr   (sbuf_wr_addr[59:50]),
        .sbuf_wr_data   (sbuf_wr_data[1535:1280]),
        .slot_start     (slice_slot_start[5]),
        .cpri_clk       (cpri_clk),
        .cpri_rst_n     (cpri_rst_n_copy[5]),
        .cpri_start     (slice_cpri_start[5]),
        .cpri_iq        (cpri5_iq),
        .cpri_valid     (cpri5_valid),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n_copy[5]),
        .ring_in_valid  (ring_valid[5]),
        .ring_in_data   (ring_data[47:40]),
        .ring_out_valid (ring_valid[6]),
        .ring_out_data  (ring_data[55:48]),
        .scan_clk       (scan_clk),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[23:20]),
        .scan_out       (scan_out[23:20])
    );

    b2c_slice u_slice6 (
        .lane_clk       (lane_clk6),
        .lane_rst_n     (lane6_rst_n),
        .lane_data      (lane6_data),
        .lane_ctrl      (lane6_ctrl),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n_copy[6]),
        .bcast_valid    (bcast_valid[6]),
        .bcast_kind     (bcast_kind[6]),
        .bcast_tag      (bcast_tag[111:96]),
        .bcast_data     (bcast_data[1791:1536]),
        .beam_valid     (beam_valid[6]),
        .beam_data      (beam_data[447:384]),
        .beam_tag       (beam_tag[111:96]),
        .beam_end       (beam_end[6]),
        .beam_fcs_ok    (beam_fcs_ok[6]),
        .sbuf_rd_en     (sbuf_rd_en[6]),
        .sbuf_rd_addr   (sbuf_rd_addr[69:60]),
        .sbuf_rd_data   (sbuf_rd_data[1791:1536]),
        .sbuf_wr_en     (sbuf_wr_en[6]),
        .sbuf_wr_addr   (sbuf_wr_addr[69:60]),
        .sbuf_wr_data   (sbuf_wr_data[1791:1536]),
        .slot_start     (slice_slot_start[6]),
        .cpri_clk       (cpri_clk),
        .cpri_rst_n     (cpri_rst_n_copy[6]),
        .cpri_start     (slice_cpri_start[6]),
        .cpri_iq        (cpri6_iq),
        .cpri_valid     (cpri6_valid),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n_copy[6]),
        .ring_in_valid  (ring_valid[6]),
        .ring_in_data   (ring_data[55:48]),
        .ring_out_valid (ring_valid[7]),
        .ring_out_data  (ring_data[63:56]),
        .scan_clk       (scan_clk),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[27:24]),
        .scan_out       (scan_out[27:24])
    );

    b2c_slice u_slice7 (
        .lane_clk       (lane_clk7),
        .lane_rst_n     (lane7_rst_n),
        .lane_data      (lane7_data),
        .lane_ctrl      (lane7_ctrl),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n_copy[7]),
        .bcast_valid    (bcast_valid[7]),
        .bcast_kind     (bcast_kind[7]),
        .bcast_tag      (bcast_tag[127:112]),
        .bcast_data     (bcast_data[2047:1792]),
        .beam_valid     (beam_valid[7]),
        .beam_data      (beam_data[511:448]),
        .beam_tag       (beam_tag[127:112]),
        .beam_end       (beam_end[7]),
        .beam_fcs_ok    (beam_fcs_ok[7]),
        .sbuf_rd_en     (sbuf_rd_en[7]),
        .sbuf_rd_addr   (sbuf_rd_addr[79:70]),
        .sbuf_rd_data   (sbuf_rd_data[2047:1792]),
        .sbuf_wr_en     (sbuf_wr_en[7]),
        .sbuf_wr_addr   (sbuf_wr_addr[79:70]),
        .sbuf_wr_data   (sbuf_wr_data[2047:1792]),
        .slot_start     (slice_slot_start[7]),
        .cpri_clk       (cpri_clk),
        .cpri_rst_n     (cpri_rst_n_copy[7]),
        .cpri_start     (slice_cpri_start[7]),
        .cpri_iq        (cpri7_iq),
        .cpri_valid     (cpri7_valid),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n_copy[7]),
        .ring_in_valid  (ring_valid[7]),
        .ring_in_data   (ring_data[63:56]),
        .ring_out_valid (ring_valid[8]),
        .ring_out_data  (ring_data[71:64]),
        .scan_clk       (scan_clk),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[31:28]),
        .scan_out       (scan_out[31:28])
    );

    // The top's own chains are stitched after placement.
    wire [3:0] scan_in_unused = scan_in[35:32];

    assign scan_out[35:32] = 4'd0;

endmodule
