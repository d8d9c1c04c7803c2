// Inverse transform of the slice and owner of its symbol-buffer ports.
// Weighted samples are written into the symbol buffers of the set that holds
// their symbol. When the input of a set is complete, the engine runs pass 1 and
// the two sub-passes of pass 2 through the buffers, and the set is done.
// b2c_cp_insert reads finished symbols through the same ports.
module b2c_ifft (
    input          clk,
    input          rst_n,
    input          test_mode,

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

    wire         write_engine;
    wire [2:0]   merge_slot;
    wire [31:0]  merge_sample;
    wire [7:0]   merge_keep;
    wire         in_step;
    wire         in_restart;
    wire         in_insert;
    wire         out_step;
    wire         out_restart;
    wire         out_insert;
    wire         radix_half;
    wire [3:0]   lane_a_source;
    wire [3:0]   lane_b_source;
    wire [11:0]  lane_a_index;
    wire [11:0]  lane_b_index;
    wire [7:0]   word_load;
    wire         word_from_lanes;
    wire [255:0] word;
    wire         busy;

    b2c_ifft_sched u_sched (
        .clk             (clk),
        .rst_n           (rst_n),
        .wt_valid        (wt_valid),
        .wt_sample       (wt_sample),
        .wt_tag          (wt_tag),
        .rd_en           (sbuf_rd_en),
        .rd_addr         (sbuf_rd_addr),
        .wr_en           (sbuf_wr_en),
        .wr_addr         (sbuf_wr_addr),
        .write_engine    (write_engine),
        .merge_slot      (merge_slot),
        .merge_sample    (merge_sample),
        .merge_keep      (merge_keep),
        .in_step         (in_step),
        .in_restart      (in_restart),
        .in_insert       (in_insert),
        .out_step        (out_step),
        .out_restart     (out_restart),
        .out_insert      (out_insert),
        .radix_half      (radix_half),
        .lane_a_source   (lane_a_source),
        .lane_b_source   (lane_b_source),
        .lane_a_index    (lane_a_index),
        .lane_b_index    (lane_b_index),
        .word_load       (word_load),
        .word_from_lanes (word_from_lanes),
        .out_rd_req      (out_rd_req),
        .out_rd_addr     (out_rd_addr),
        .out_rd_grant    (out_rd_grant),
        .out_rd_valid    (out_rd_valid),
        .set_state       (set_state),
        .set_symbol      (set_symbol),
        .set_swapped     (set_swapped),
        .set_gen         (set_gen),
        .busy            (busy)
    );

    // Read data register at the slice boundary
    reg [255:0] read_data;

    always @(posedge clk) begin
        read_data <= sbuf_rd_data;
    end

    assign out_rd_data = read_data;

    // Input word with its new sample; bins outside the carrier become zeros
    reg [255:0] merged;

    integer slot;

    always @(*) begin
        for (slot = 0; slot < 8; slot = slot + 1) begin
            if (merge_slot == slot[2:0]) begin
                merged[32 * slot +: 32] = merge_sample;
            end else if (merge_keep[slot]) begin
                merged[32 * slot +: 32] = read_data[32 * slot +: 32];
            end else begin
                merged[32 * slot +: 32] = 32'd0;
            end
        end
    end

    // Write data register at the slice boundary
    // It holds the complement, so that the flop's inverted output drives the
    // port without an inverter.
    reg [255:0] write_complement;

    always @(posedge clk) begin
        write_complement <= ~(write_engine ? word : merged);
    end

    assign sbuf_wr_data = ~write_complement;

    b2c_ifft_engine u_engine (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .read_data       (read_data),
        .in_step         (in_step),
        .in_restart      (in_restart),
        .in_insert       (in_insert),
        .out_step        (out_step),
        .out_restart     (out_restart),
        .out_insert      (out_insert),
        .radix_half      (radix_half),
        .lane_a_source   (lane_a_source),
        .lane_b_source   (lane_b_source),
        .lane_a_index    (lane_a_index),
        .lane_b_index    (lane_b_index),
        .word_load       (word_load),
        .word_from_lanes (word_from_lanes),
        .word            (word)
    );

    // The gate also opens for b2c_cp_insert, which runs on the free clock
    assign ifft_clock_enable = busy | scheduler_need;

endmodule
