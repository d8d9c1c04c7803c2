// Egress FIFO: core-clock writer, CPRI-clock reader, 16 entries with Gray pointers
module b2c_egress_fifo (
    input             core_clk,
    input             core_rst_n,
    input             eg_wr_valid,
    output reg        eg_wr_ready,
    input      [34:0] eg_wr_data,
    output reg        eg_flush,

    input             cpri_clk,
    input             cpri_rst_n,
    output            rd_empty,
    output     [34:0] rd_data,
    input             rd_en
);

    function [4:0] to_gray;
        input [4:0] value;
        begin
            to_gray = value ^ {1'b0, value[4:1]};
        end
    endfunction

    reg  [34:0] entries [0:15];
    reg  [4:0]  wr_count;
    reg  [4:0]  wr_gray;
    reg  [4:0]  rd_count;
    reg  [4:0]  rd_gray;
    wire [4:0]  rd_gray_in_core;
    wire [4:0]  wr_gray_in_cpri;
    wire        cpri_rst_in_core_n;
    wire        core_rst_in_cpri_n;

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

    wire       wr_flush      = !core_rst_n || !cpri_rst_in_core_n;
    wire       push          = eg_wr_valid && eg_wr_ready;
    wire [4:0] wr_count_next = wr_count + {4'd0, push};
    wire [4:0] wr_gray_next  = to_gray(wr_count_next);
    wire       full_next     = wr_gray_next == {~rd_gray_in_core[4:3], rd_gray_in_core[2:0]};

    always @(posedge core_clk) begin
        if (wr_flush) begin
            wr_count    <= 5'd0;
            wr_gray     <= 5'd0;
            eg_wr_ready <= 1'b0;
        end else begin
            wr_count    <= wr_count_next;
            wr_gray     <= wr_gray_next;
            eg_wr_ready <= !full_next;
        end
    end

    // The write pointer can reach the reader before the core reset does, so
    // the entries are cleared too and such a read returns a zero sample.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            for (i = 0; i < 16; i = i + 1) begin
                entries[i] <= 35'd0;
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

    wire rd_flush = !cpri_rst_n || !core_rst_in_cpri_n;

    assign rd_empty = rd_flush || rd_gray == wr_gray_in_cpri;
    assign rd_data  = entries[rd_count[3:0]];

    always @(posedge cpri_clk) begin
        if (rd_flush) begin
            rd_count <= 5'd0;
            rd_gray  <= 5'd0;
        end else if (rd_en && !rd_empty) begin
            rd_count <= rd_count + 5'd1;
            rd_gray  <= to_gray(rd_count + 5'd1);
        end
    end

endmodule
