// Inverse transform of the slice and owner of its symbol-buffer ports.
// Weighted samples are written into the symbol buffers of the set that holds
// their symbol. When the input of a set is complete, the engine runs pass 1
// and the two sub-passes of pass 2 through the buffers, and the set is done.
// b2c_cp_insert reads finished symbols through the same ports.
module b2c_ifft (
    input          clk,
    input          rst_n,

    // Weighted samples
    input          wt_valid,
    input  [31:0]  wt_sample,
    input  [15:0]  wt_tag,

    // Symbol buffers
    output         sbuf_rd_en,
    output [9:0]   sbuf_rd_addr,
    input  [255:0] sbuf_rd_data,
    output         sbuf_wr_en,
    output [9:0]   sbuf_wr_addr,
    output [255:0] sbuf_wr_data,

    // Output reads for b2c_cp_insert
    input          out_rd_req,
    input  [9:0]   out_rd_addr,
    output         out_rd_grant,
    output         out_rd_valid,
    output [255:0] out_rd_data,

    // Set states for b2c_cp_insert
    output [3:0]   set_state,
    output [7:0]   set_symbol,
    output [1:0]   set_swapped,
    output [1:0]   set_gen,

    // Clock gate
    input          scheduler_need,
    output         ifft_clock_enable
);

    wire         wr_load_transform;
    wire         wr_load_merge;
    wire         merge_load;
    wire [2:0]   merge_slot;
    wire [31:0]  merge_sample;
    wire [7:0]   fill_mask;
    wire         in_shift;
    wire         stage_from_out;
    wire         stage_w4096;
    wire [2:0]   stage_factor;
    wire [5:0]   stage_column;
    wire         out_shift;
    wire [1:0]   out_source;
    wire [255:0] out_drain;
    wire         busy;

    b2c_ifft_sched u_sched (
        .clk               (clk),
        .rst_n             (rst_n),
        .wt_valid          (wt_valid),
        .wt_sample         (wt_sample),
        .wt_tag            (wt_tag),
        .rd_en             (sbuf_rd_en),
        .rd_addr           (sbuf_rd_addr),
        .wr_en             (sbuf_wr_en),
        .wr_addr           (sbuf_wr_addr),
        .wr_load_transform (wr_load_transform),
        .wr_load_merge     (wr_load_merge),
        .merge_load        (merge_load),
        .merge_slot        (merge_slot),
        .merge_sample      (merge_sample),
        .fill_mask         (fill_mask),
        .in_shift          (in_shift),
        .stage_from_out    (stage_from_out),
        .stage_w4096       (stage_w4096),
        .stage_factor      (stage_factor),
        .stage_column      (stage_column),
        .out_shift         (out_shift),
        .out_source        (out_source),
        .out_rd_req        (out_rd_req),
        .out_rd_addr       (out_rd_addr),
        .out_rd_grant      (out_rd_grant),
        .out_rd_valid      (out_rd_valid),
        .set_state         (set_state),
        .set_symbol        (set_symbol),
        .set_swapped       (set_swapped),
        .set_gen           (set_gen),
        .busy              (busy)
    );

    // Read data register at the slice boundary
    reg [255:0] read_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_data <= 256'd0;
        end else begin
            read_data <= sbuf_rd_data;
        end
    end

    assign out_rd_data = read_data;

    // Input word with its new sample
    reg [255:0] merge_data;

    integer slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            merge_data <= 256'd0;
        end else if (merge_load) begin
            for (slot = 0; slot < 8; slot = slot + 1) begin
                if (merge_slot == slot[2:0]) begin
                    merge_data[32 * slot +: 32] <= merge_sample;
                end else begin
                    merge_data[32 * slot +: 32] <= read_data[32 * slot +: 32];
                end
            end
        end
    end

    // Write data register at the slice boundary
    reg [255:0] write_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_data <= 256'd0;
        end else if (wr_load_transform) begin
            write_data <= out_drain;
        end else if (wr_load_merge) begin
            write_data <= merge_data;
        end
    end

    assign sbuf_wr_data = write_data;

    // Bins outside the carrier enter pass 1 as zeros
    wire [255:0] in_fill;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : gen_mask
            assign in_fill[32 * lane + 31:32 * lane] = fill_mask[lane] ? read_data[32 * lane + 31:32 * lane] : 32'd0;
        end
    endgenerate

    b2c_ifft_engine u_engine (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_shift       (in_shift),
        .in_fill        (in_fill),
        .stage_from_out (stage_from_out),
        .stage_w4096    (stage_w4096),
        .stage_factor   (stage_factor),
        .stage_column   (stage_column),
        .out_shift      (out_shift),
        .out_source     (out_source),
        .out_drain      (out_drain)
    );

    // The gate also opens for b2c_cp_insert, which runs on the free clock
    assign ifft_clock_enable = busy | scheduler_need;

endmodule
