// Transform datapath: two corner turns around a radix-8 stage, two twiddle lanes and the write word.
// Words from the buffers enter the input turn, whose columns feed the radix-8
// stage. In pass 1 the radix outputs reach the write word through the twiddle
// lanes (blocks 0 to 63) or through the output turn and then the lanes (blocks
// 64 to 127). In pass 2 the lanes take samples from a long delay chain of one
// turn and put the products back further down the same chain. A lane's product
// follows its source select by five cycles and its table index by seven.
module b2c_ifft_engine (
    input          clk,
    input          rst_n,
    input          test_mode,

    // Words read from the buffers
    input  [255:0] read_data,

    // Corner turns
    input          in_step,
    input          in_restart,
    input          in_insert,
    input          out_step,
    input          out_restart,
    input          out_insert,

    // Radix-8 stage
    input          radix_half,

    // Twiddle lanes: source and index of each
    input  [3:0]   lane_a_source,
    input  [3:0]   lane_b_source,
    input  [11:0]  lane_a_index,
    input  [11:0]  lane_b_index,

    // Write word: slot enables and sources
    input  [7:0]   word_load,
    input          word_from_lanes,
    output [255:0] word
);

    // Lane sources: radix outputs, output turn, its delay chain, input delay chain
    localparam [1:0] FROM_RADIX = 2'd0;
    localparam [1:0] FROM_TURN = 2'd1;
    localparam [1:0] FROM_OUT_CHAIN = 2'd2;
    localparam [1:0] FROM_IN_CHAIN = 2'd3;

    // Corner turns and radix-8 stage
    wire [255:0] in_column;
    wire [127:0] in_tap;
    wire [255:0] out_word;
    wire [127:0] out_tap;
    wire [127:0] radix_out;

    // Taps that the other turn uses; only the one side is wired
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] in_deskew_tap;
    wire [127:0] out_skew_tap;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [127:0] radix_held;
    wire [31:0]  product_a;
    wire [31:0]  product_b;
    reg  [31:0]  product_a_held;
    reg  [31:0]  product_b_held;

    b2c_ifft_corner u_turn_in (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .step               (in_step),
        .restart            (in_restart),
        .din                (read_data),
        .dout               (in_column),
        .skew_tap           (in_tap),
        .skew_insert        (in_insert),
        .skew_data          ({product_a_held, product_b_held, product_a, product_b}),
        .deskew_tap         (in_deskew_tap),
        .deskew_insert      (1'b0),
        .deskew_data        (128'd0)
    );

    b2c_radix8 u_radix8 (
        .clk      (clk),
        .in_data  (in_column),
        .half     (radix_half),
        .out_data (radix_out)
    );

    // Half 0 (outputs 0, 1, 4, 5) waits a cycle for half 1 (2, 3, 6, 7)
    always @(posedge clk) begin
        radix_held <= radix_out;
    end

    wire [255:0] out_fill = {radix_out[127:96], radix_out[95:64], radix_held[127:96], radix_held[95:64],
                             radix_out[63:32], radix_out[31:0], radix_held[63:32], radix_held[31:0]};

    b2c_ifft_corner u_turn_out (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .step               (out_step),
        .restart            (out_restart),
        .din                (out_fill),
        .dout               (out_word),
        .skew_tap           (out_skew_tap),
        .skew_insert        (1'b0),
        .skew_data          (128'd0),
        .deskew_tap         (out_tap),
        .deskew_insert      (out_insert),
        .deskew_data        ({product_a_held, product_b_held, product_a, product_b})
    );

    // Lane A takes odd samples, lane B even ones; the low bits pick which
    reg [31:0] sample_a;
    reg [31:0] sample_b;

    always @(*) begin
        case (lane_a_source[3:2])
            FROM_RADIX: sample_a = lane_a_source[0] ? radix_out[127:96] : radix_out[63:32];
            FROM_TURN: sample_a = out_word[64 * lane_a_source[1:0] + 32 +: 32];
            FROM_OUT_CHAIN: sample_a = lane_a_source[0] ? out_tap[127:96] : out_tap[63:32];
            FROM_IN_CHAIN: sample_a = lane_a_source[0] ? in_tap[127:96] : in_tap[63:32];
        endcase
        case (lane_b_source[3:2])
            FROM_RADIX: sample_b = lane_b_source[0] ? radix_out[95:64] : radix_out[31:0];
            FROM_TURN: sample_b = out_word[64 * lane_b_source[1:0] +: 32];
            FROM_OUT_CHAIN: sample_b = lane_b_source[0] ? out_tap[95:64] : out_tap[31:0];
            FROM_IN_CHAIN: sample_b = lane_b_source[0] ? in_tap[95:64] : in_tap[31:0];
        endcase
    end

    // Twiddle tables: lane B only ever needs even angles
    wire [15:0] twiddle_a_re;
    wire [15:0] twiddle_a_im;
    wire [15:0] twiddle_b_re;
    wire [15:0] twiddle_b_im;

    b2c_twiddle_rom #(
        .EVEN (0)
    ) u_rom_a (
        .clk        (clk),
        .index      (lane_a_index),
        .twiddle_re (twiddle_a_re),
        .twiddle_im (twiddle_a_im)
    );

    b2c_twiddle_rom #(
        .EVEN (1)
    ) u_rom_b (
        .clk        (clk),
        .index      (lane_b_index),
        .twiddle_re (twiddle_b_re),
        .twiddle_im (twiddle_b_im)
    );

    // Samples wait a cycle here, which leaves the lanes' first stage to the
    // sums of its three-product form. They are held complemented, so that the
    // flops' inverted outputs give the true values.
    reg [31:0] sample_a_complement;
    reg [31:0] sample_b_complement;

    always @(posedge clk) begin
        sample_a_complement <= ~sample_a;
        sample_b_complement <= ~sample_b;
    end

    b2c_twiddle_mult u_lane_a (
        .clk        (clk),
        .sample     (~sample_a_complement),
        .twiddle_re (twiddle_a_re),
        .twiddle_im (twiddle_a_im),
        .product    (product_a)
    );

    b2c_twiddle_mult u_lane_b (
        .clk        (clk),
        .sample     (~sample_b_complement),
        .twiddle_re (twiddle_b_re),
        .twiddle_im (twiddle_b_im),
        .product    (product_b)
    );

    always @(posedge clk) begin
        product_a_held <= product_a;
        product_b_held <= product_b;
    end

    // Write word, one clock gate a slot
    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : gen_word
            wire        slot_clk;
            reg  [31:0] value;
            wire [31:0] product = (slot % 2 == 1) ? product_a : product_b;

            b2c_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (word_load[slot]),
                .test_enable (test_mode),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                value <= word_from_lanes ? product : out_word[32 * slot +: 32];
            end

            assign word[32 * slot +: 32] = value;
        end
    endgenerate

endmodule
