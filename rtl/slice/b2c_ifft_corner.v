// Corner turn of 8 x 8 samples by delay and rotation, one word per step.
// Word i of block b enters at step 8b + i, and column c (sample c of the eight
// words, word k in lane k) leaves during step 8b + 8 + c while the next block
// enters. Input lane j is delayed j steps, the lanes are rotated by the step
// count, and output lane k is delayed 8 - k steps, on a clock gated by the step.
// The twiddle lanes can tap lanes 4 to 7 of the input delay or 0 to 3 of the
// output delay at register 0 and put products back at register 3 (first two)
// or 4 (other two).
module b2c_ifft_corner (
    input          clk,
    input          rst_n,
    input          test_mode,

    input          step,
    input          restart,
    input  [255:0] din,
    output [255:0] dout,

    // Input delay, lanes 4 to 7
    output [127:0] skew_tap,
    input          skew_insert,
    input  [127:0] skew_data,

    // Output delay, lanes 0 to 3
    output [127:0] deskew_tap,
    input          deskew_insert,
    input  [127:0] deskew_data
);

    // Step count
    reg [2:0] count;

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 3'd0;
        end else if (restart) begin
            count <= 3'd0;
        end else if (step) begin
            count <= count + 3'd1;
        end
    end

    wire step_clk;

    b2c_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step),
        .test_enable (test_mode),
        .gated_clk   (step_clk)
    );

    // Input delay: lane j holds j words
    // Odd registers of a chain hold the complement, so that each flop's
    // inverted output drives the next one without an inverter.
    wire [31:0] skew_out [0:7];

    assign skew_out[0] = din[31:0];

    genvar lane;
    genvar stage;
    generate
        for (lane = 1; lane < 8; lane = lane + 1) begin : gen_skew
            reg [31:0] chain [0:lane - 1];

            for (stage = 0; stage < lane; stage = stage + 1) begin : gen_stage
                if (stage == 0) begin : gen_first
                    always @(posedge step_clk) begin
                        chain[0] <= din[32 * lane +: 32];
                    end
                end else if (lane >= 4 && lane < 6 && stage == 3) begin : gen_insert_first
                    always @(posedge step_clk) begin
                        chain[stage] <= skew_insert ? ~skew_data[32 * (lane - 4) +: 32] : ~chain[stage - 1];
                    end
                end else if (lane >= 6 && stage == 4) begin : gen_insert_second
                    always @(posedge step_clk) begin
                        chain[stage] <= skew_insert ? skew_data[32 * (lane - 4) +: 32] : ~chain[stage - 1];
                    end
                end else begin : gen_shift
                    always @(posedge step_clk) begin
                        chain[stage] <= ~chain[stage - 1];
                    end
                end
            end

            if (lane % 2 == 0) begin : gen_odd_end
                assign skew_out[lane] = ~chain[lane - 1];
            end else begin : gen_even_end
                assign skew_out[lane] = chain[lane - 1];
            end

            if (lane >= 4) begin : gen_tap
                assign skew_tap[32 * (lane - 4) +: 32] = chain[0];
            end
        end
    endgenerate

    // Rotation: output lane k takes input lane (count - k) mod 8
    wire [31:0] rotated [0:7];

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : gen_rotate
            localparam [2:0] LANE = lane;
            wire       [2:0] source = count - LANE;

            assign rotated[lane] = skew_out[source];
        end
    endgenerate

    // Output delay: lane k holds 8 - k words
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : gen_deskew
            reg [31:0] chain [0:7 - lane];

            for (stage = 0; stage < 8 - lane; stage = stage + 1) begin : gen_stage
                if (stage == 0) begin : gen_first
                    always @(posedge step_clk) begin
                        chain[0] <= rotated[lane];
                    end
                end else if (lane < 2 && stage == 3) begin : gen_insert_first
                    always @(posedge step_clk) begin
                        chain[stage] <= deskew_insert ? ~deskew_data[32 * lane +: 32] : ~chain[stage - 1];
                    end
                end else if (lane >= 2 && lane < 4 && stage == 4) begin : gen_insert_second
                    always @(posedge step_clk) begin
                        chain[stage] <= deskew_insert ? deskew_data[32 * lane +: 32] : ~chain[stage - 1];
                    end
                end else begin : gen_shift
                    always @(posedge step_clk) begin
                        chain[stage] <= ~chain[stage - 1];
                    end
                end
            end

            if (lane % 2 == 0) begin : gen_odd_end
                assign dout[32 * lane +: 32] = ~chain[7 - lane];
            end else begin : gen_even_end
                assign dout[32 * lane +: 32] = chain[7 - lane];
            end

            if (lane < 4) begin : gen_tap
                assign deskew_tap[32 * lane +: 32] = chain[0];
            end
        end
    endgenerate

endmodule
