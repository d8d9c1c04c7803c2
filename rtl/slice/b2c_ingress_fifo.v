// Ingress FIFO: lane-clock writer, core-clock reader, 8 entries with Gray pointers
//
// A flush is a handshake between the two ends. The writer stops at its flush
// request and raises flush_pending, the reader stops at its own and raises
// read_hold (also whenever it sees flush_pending), and only while the writer sees read_hold does it clear its pointer
// and the entries. The reader lets go once flush_pending has fallen and the
// cleared pointer has crossed, so no entry or pointer changes while it is read.
module b2c_ingress_fifo (
    input          lane_clk,
    input          lane_rst_n,
    input          test_mode,
    input          wr_valid,
    input          wr_end,
    input          wr_fcs_ok,
    input  [1:0]   wr_pairs,
    input  [15:0]  wr_tag,
    input  [127:0] wr_data,
    output         wr_full,
    output         wr_almost_full,

    input          core_clk,
    input          core_rst_n,
    output         rd_valid,
    input          rd_pop,
    output         rd_end,
    output         rd_fcs_ok,
    output [1:0]   rd_pairs,
    output [15:0]  rd_tag,
    output [127:0] rd_data,
    output         rd_lane_flush
);

    function [3:0] to_gray;
        input [3:0] value;
        begin
            to_gray = value ^ {1'b0, value[3:1]};
        end
    endfunction

    function [3:0] from_gray;
        input [3:0] gray;
        begin
            from_gray = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
        end
    endfunction

    genvar g;

    reg  [3:0] wr_count;
    reg  [3:0] wr_gray;
    reg        flush_pending;
    reg  [3:0] rd_count;
    reg  [3:0] rd_gray;
    reg        read_hold;

    // Write side
    // While either domain is in reset, and until the reader has let go of the
    // flush, the writer reports the FIFO full, so the expander counts whatever
    // it sends then as lost.
    wire [3:0] rd_gray_in_lane;
    wire       core_rst_in_lane_n;
    wire       read_hold_in_lane;

    b2c_sync u_sync_core_rst (
        .clk (lane_clk),
        .d   (core_rst_n),
        .q   (core_rst_in_lane_n)
    );

    b2c_sync #(.WIDTH(4)) u_sync_rd_gray (
        .clk (lane_clk),
        .d   (rd_gray),
        .q   (rd_gray_in_lane)
    );

    b2c_sync u_sync_read_hold (
        .clk (lane_clk),
        .d   (read_hold),
        .q   (read_hold_in_lane)
    );

    wire       wr_flush = ~lane_rst_n | ~core_rst_in_lane_n;
    wire       wr_stopped = wr_flush | flush_pending | read_hold_in_lane;
    wire [3:0] used = wr_count - from_gray(rd_gray_in_lane);
    wire       push = wr_valid & ~wr_full;
    wire [3:0] wr_count_next = wr_count + 4'd1;

    assign wr_full = wr_stopped | used[3];
    assign wr_almost_full = wr_stopped | used[3] | (&used[2:0]);

    always @(posedge lane_clk) begin
        if (wr_flush) begin
            flush_pending <= 1'b1;
        end else if (read_hold_in_lane) begin
            flush_pending <= 1'b0;
        end
    end

    always @(posedge lane_clk) begin
        if (read_hold_in_lane) begin
            wr_count <= 4'd0;
            wr_gray <= 4'd0;
        end else if (push) begin
            wr_count <= wr_count_next;
            wr_gray <= to_gray(wr_count_next);
        end
    end

    // Entries
    wire [147:0] write_word = {wr_end, wr_fcs_ok, wr_pairs, wr_tag, wr_data};
    wire [147:0] entry_word [0:7];

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_entry
            reg  [147:0] word;
            wire         entry_clk;

            b2c_clock_gate u_gate (
                .clk         (lane_clk),
                .enable      ((push & (wr_count[2:0] == g)) | read_hold_in_lane),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (read_hold_in_lane) begin
                    word <= 148'd0;
                end else begin
                    word <= write_word;
                end
            end

            assign entry_word[g] = word;
        end
    endgenerate

    // Read side
    // An entry is read only after the write pointer that covers it has passed
    // the synchronizer, and it stays unchanged until the reader takes it or
    // holds off for a flush, so the entry words need no synchronizer of their own.
    wire [3:0] wr_gray_in_core;
    wire       lane_rst_in_core_n;
    wire       flush_pending_in_core;

    b2c_sync u_sync_lane_rst (
        .clk (core_clk),
        .d   (lane_rst_n),
        .q   (lane_rst_in_core_n)
    );

    b2c_sync #(.WIDTH(4)) u_sync_wr_gray (
        .clk (core_clk),
        .d   (wr_gray),
        .q   (wr_gray_in_core)
    );

    b2c_sync u_sync_flush_pending (
        .clk (core_clk),
        .d   (flush_pending),
        .q   (flush_pending_in_core)
    );

    wire       rd_flush = ~core_rst_n | ~lane_rst_in_core_n;
    wire [3:0] rd_count_next = rd_count + 4'd1;

    assign rd_valid = ~rd_flush & ~read_hold & (rd_gray != wr_gray_in_core);
    assign rd_lane_flush = ~lane_rst_in_core_n;
    assign {rd_end, rd_fcs_ok, rd_pairs, rd_tag, rd_data} = entry_word[rd_count[2:0]];

    always @(posedge core_clk) begin
        if (rd_flush | flush_pending_in_core) begin
            read_hold <= 1'b1;
        end else if (~flush_pending_in_core & (wr_gray_in_core == 4'd0)) begin
            read_hold <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (rd_flush | read_hold) begin
            rd_count <= 4'd0;
            rd_gray <= 4'd0;
        end else if (rd_pop & rd_valid) begin
            rd_count <= rd_count_next;
            rd_gray <= to_gray(rd_count_next);
        end
    end

endmodule
