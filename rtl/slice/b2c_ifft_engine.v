// Transform datapath: input corner turn, radix-8 stage, twiddle lanes and output corner turn.
// Groups of eight samples go from a corner turn through the radix-8 stage and,
// except in the second sub-pass of pass 2, through eight twiddle multipliers
// into the output corner turn. In pass 1 the first-stage results come back
// from the output corner turn for the second stage. The scheduler drives every
// shift and selects the twiddle of each lane by its index.
module b2c_ifft_engine (
    input          clk,
    input          rst_n,

    // Input corner turn
    input          in_shift,
    input  [255:0] in_fill,

    // Group into the radix-8 stage
    input          stage_from_out,
    input          stage_w4096,
    input  [2:0]   stage_factor,
    input  [5:0]   stage_column,

    // Output corner turn
    input          out_shift,
    input  [1:0]   out_source,
    output [255:0] out_drain
);

    localparam [1:0] SOURCE_TWIDDLE = 2'd0;
    localparam [1:0] SOURCE_DELAYED = 2'd1;
    localparam [1:0] SOURCE_RADIX = 2'd2;

    // Corner turns
    wire [255:0] in_drain;
    reg  [255:0] out_fill;

    b2c_ifft_corner u_corner_in (
        .clk         (clk),
        .rst_n       (rst_n),
        .shift       (in_shift),
        .fill_group  (in_fill),
        .drain_group (in_drain)
    );

    b2c_ifft_corner u_corner_out (
        .clk         (clk),
        .rst_n       (rst_n),
        .shift       (out_shift),
        .fill_group  (out_fill),
        .drain_group (out_drain)
    );

    // Radix-8 stage
    reg  [255:0] stage_in;
    wire [255:0] stage_out;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_in <= 256'd0;
        end else begin
            stage_in <= stage_from_out ? out_drain : in_drain;
        end
    end

    b2c_radix8 u_radix8 (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_data  (stage_in),
        .out_data (stage_out)
    );

    // Twiddle index of each lane, registered with the group
    reg       index_w4096;
    reg [2:0] index_factor;
    reg [5:0] index_column;

    always @(posedge clk) begin
        if (!rst_n) begin
            index_w4096 <= 1'b0;
            index_factor <= 3'd0;
            index_column <= 6'd0;
        end else begin
            index_w4096 <= stage_w4096;
            index_factor <= stage_factor;
            index_column <= stage_column;
        end
    end

    // Twiddle lanes
    wire [255:0] twiddled;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : gen_lane
            localparam [2:0] LANE = lane;

            // W64(f lane) as W4096(64 f lane), or W4096((f + 8 lane) column)
            wire [5:0]  small_product = index_factor * LANE;
            wire [11:0] large_product = {LANE, index_factor} * index_column;
            wire [11:0] index = index_w4096 ? large_product : {small_product, 6'd0};
            wire [15:0] twiddle_re;
            wire [15:0] twiddle_im;

            b2c_twiddle_rom u_rom (
                .clk        (clk),
                .rst_n      (rst_n),
                .index      (index),
                .twiddle_re (twiddle_re),
                .twiddle_im (twiddle_im)
            );

            b2c_twiddle_mult u_mult (
                .clk        (clk),
                .rst_n      (rst_n),
                .sample     (stage_out[32 * lane + 31:32 * lane]),
                .twiddle_re (twiddle_re),
                .twiddle_im (twiddle_im),
                .product    (twiddled[32 * lane + 31:32 * lane])
            );
        end
    endgenerate

    // One more stage for pass 1, whose loop needs eight cycles
    reg [255:0] delayed;

    always @(posedge clk) begin
        if (!rst_n) begin
            delayed <= 256'd0;
        end else begin
            delayed <= twiddled;
        end
    end

    // Second sub-pass of pass 2: radix-8 outputs rotated by three lanes, so
    // the output corner turn drains word (p + 3) mod 8 at position p
    wire [255:0] rotated = {stage_out[95:0], stage_out[255:96]};

    always @(*) begin
        case (out_source)
            SOURCE_DELAYED: out_fill = delayed;
            SOURCE_RADIX: out_fill = rotated;
            SOURCE_TWIDDLE: out_fill = twiddled;
            default: out_fill = twiddled;
        endcase
    end

endmodule
