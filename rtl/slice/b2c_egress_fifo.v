// Egress FIFO: core-clock writer, CPRI-clock reader, 16 entries with Gray pointers
//
// A flush is the ingress FIFO's handshake with the domains swapped. The core
// side stops at its flush request and raises flush_pending, the CPRI side
// reports empty from its own and raises read_hold, and the core side clears its
// pointer and the entries only while it sees read_hold. The CPRI side lets go
// once flush_pending has fallen and the cleared pointer has crossed.
module b2c_egress_fifo #(
    parameter WIDTH = 35
) (
    input                  core_clk,
    input                  core_rst_n,
    input                  eg_wr_valid,
    output reg             eg_wr_ready,
    input      [WIDTH-1:0] eg_wr_data,
    output reg             eg_flush,

    input                  cpri_clk,
    input                  cpri_rst_n,
    output                 rd_empty,
    output     [WIDTH-1:0] rd_data,
    input                  rd_en
);

    function [4:0] to_gray;
        input [4:0] value;
        begin
            to_gray = value ^ {1'b0, value[4:1]};
        end
    endfunction

    reg  [WIDTH-1:0] entries [0:15];
    reg  [4:0]       wr_count;
    reg  [4:0]       wr_gray;
    reg              flush_pending;
    reg  [4:0]       rd_count;
    reg  [4:0]       rd_gray;
    reg              read_hold;
    wire [4:0]       rd_gray_in_core;
    wire [4:0]       wr_gray_in_cpri;
    wire             cpri_rst_in_core_n;
    wire             core_rst_in_cpri_n;
    wire             read_hold_in_core;
    wire             flush_pending_in_cpri;

    integer i;

    // The CPRI reset is taken into a CPRI register first, so that the
    // synchronizer below starts from a register and not from the slice pin.
    reg cpri_rst_q;

    always @(posedge cpri_clk) begin
        cpri_rst_q <= cpri_rst_n;
    end

    // Write side
    b2c_sync u_sync_cpri_rst (
        .clk (core_clk),
        .d   (cpri_rst_q),
        .q   (cpri_rst_in_core_n)
    );

    b2c_sync #(.WIDTH(5)) u_sync_rd_gray (
        .clk (core_clk),
        .d   (rd_gray),
        .q   (rd_gray_in_core)
    );

    b2c_sync u_sync_read_hold (
        .clk (core_clk),
        .d   (read_hold),
        .q   (read_hold_in_core)
    );

    // eg_wr_ready is a register, so a write offered in the first cycle of a
    // flush request still goes in, with its pointer step. That entry is read
    // like any other or cleared with the rest, and keeping the request out of
    // push keeps it off the pointer and entry paths.
    wire       wr_flush      = !core_rst_n || !cpri_rst_in_core_n;
    wire       wr_stopped    = wr_flush || flush_pending || read_hold_in_core;
    wire       push          = eg_wr_valid && eg_wr_ready;
    wire [4:0] wr_count_next = wr_count + {4'd0, push};
    wire [4:0] wr_gray_next  = to_gray(wr_count_next);
    wire       full_next     = wr_gray_next == {~rd_gray_in_core[4:3], rd_gray_in_core[2:0]};

    always @(posedge core_clk) begin
        if (wr_flush) begin
            flush_pending <= 1'b1;
        end else if (read_hold_in_core) begin
            flush_pending <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (read_hold_in_core) begin
            wr_count <= 5'd0;
            wr_gray  <= 5'd0;
        end else begin
            wr_count <= wr_count_next;
            wr_gray  <= wr_gray_next;
        end
        eg_wr_ready <= !wr_stopped && !full_next;
    end

    always @(posedge core_clk) begin
        if (read_hold_in_core) begin
            for (i = 0; i < 16; i = i + 1) begin
                entries[i] <= {WIDTH{1'b0}};
            end
        end else if (push) begin
            entries[wr_count[3:0]] <= eg_wr_data;
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            eg_flush <= 1'b0;
        end else begin
            eg_flush <= !cpri_rst_in_core_n;
        end
    end

    // Read side
    b2c_sync u_sync_core_rst (
        .clk (cpri_clk),
        .d   (core_rst_n),
        .q   (core_rst_in_cpri_n)
    );

    b2c_sync #(.WIDTH(5)) u_sync_wr_gray (
        .clk (cpri_clk),
        .d   (wr_gray),
        .q   (wr_gray_in_cpri)
    );

    b2c_sync u_sync_flush_pending (
        .clk (cpri_clk),
        .d   (flush_pending),
        .q   (flush_pending_in_cpri)
    );

    wire rd_flush = !cpri_rst_n || !core_rst_in_cpri_n;

    assign rd_empty = rd_flush || read_hold || rd_gray == wr_gray_in_cpri;
    assign rd_data  = entries[rd_count[3:0]];

    always @(posedge cpri_clk) begin
        if (rd_flush || flush_pending_in_cpri) begin
            read_hold <= 1'b1;
        end else if (!flush_pending_in_cpri && wr_gray_in_cpri == 5'd0) begin
            read_hold <= 1'b0;
        end
    end

    always @(posedge cpri_clk) begin
        if (rd_flush || read_hold) begin
            rd_count <= 5'd0;
            rd_gray  <= 5'd0;
        end else if (rd_en && !rd_empty) begin
            rd_count <= rd_count + 5'd1;
            rd_gray  <= to_gray(rd_count + 5'd1);
        end
    end

endmodule
