// Radix-8 stage at four outputs a cycle: R8(x)[m] = sat16(rnd(sum of x[i] C8[i m mod 8], 17)).
// The input column is held for two cycles: half 0 gives outputs 0, 1, 4 and 5,
// half 1 gives 2, 3, 6 and 7. From the even and odd four-point sums E and O,
// R8[m] and R8[m + 4] are 32,768 E[m] plus and minus C8[m] O[m]. Outputs
// follow the input by three cycles.
module b2c_radix8 (
    input              clk,
    input      [255:0] in_data,
    input              half,
    output     [127:0] out_data
);

    localparam signed [15:0] C8_DIAGONAL = 16'sd23170;

    function signed [15:0] sat16;
        input signed [19:0] value;
        begin
            if (value > 20'sd32767) begin
                sat16 = 16'sd32767;
            end else if (value < -20'sd32768) begin
                sat16 = -16'sd32768;
            end else begin
                sat16 = value[15:0];
            end
        end
    endfunction

    // Inputs
    wire signed [15:0] x_i [0:7];
    wire signed [15:0] x_q [0:7];

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : gen_input
            assign x_i[lane] = in_data[32 * lane + 31:32 * lane + 16];
            assign x_q[lane] = in_data[32 * lane + 15:32 * lane];
        end
    endgenerate

    // Pair sums and differences
    wire signed [16:0] s04_i = x_i[0] + x_i[4];
    wire signed [16:0] s04_q = x_q[0] + x_q[4];
    wire signed [16:0] d04_i = x_i[0] - x_i[4];
    wire signed [16:0] d04_q = x_q[0] - x_q[4];
    wire signed [16:0] s26_i = x_i[2] + x_i[6];
    wire signed [16:0] s26_q = x_q[2] + x_q[6];
    wire signed [16:0] d26_i = x_i[2] - x_i[6];
    wire signed [16:0] d26_q = x_q[2] - x_q[6];
    wire signed [16:0] s15_i = x_i[1] + x_i[5];
    wire signed [16:0] s15_q = x_q[1] + x_q[5];
    wire signed [16:0] d15_i = x_i[1] - x_i[5];
    wire signed [16:0] d15_q = x_q[1] - x_q[5];
    wire signed [16:0] s37_i = x_i[3] + x_i[7];
    wire signed [16:0] s37_q = x_q[3] + x_q[7];
    wire signed [16:0] d37_i = x_i[3] - x_i[7];
    wire signed [16:0] d37_q = x_q[3] - x_q[7];

    // Four-point terms: half 0 gives E0, E1, O0 and D of O1, half 1 gives E2,
    // E3, O2 and D of O3, where C8[1] O1 = 23,170 ((O1i - O1q) + j (O1i + O1q))
    // and C8[3] O3 = 23,170 (-(O3i + O3q) + j (O3i - O3q))
    wire signed [18:0] d15_i_w = {{2{d15_i[16]}}, d15_i};
    wire signed [18:0] d15_q_w = {{2{d15_q[16]}}, d15_q};
    wire signed [18:0] d37_i_w = {{2{d37_i[16]}}, d37_i};
    wire signed [18:0] d37_q_w = {{2{d37_q[16]}}, d37_q};

    reg signed [17:0] ea_i;
    reg signed [17:0] ea_q;
    reg signed [17:0] eb_i;
    reg signed [17:0] eb_q;
    reg signed [17:0] oa_i;
    reg signed [17:0] oa_q;
    reg signed [18:0] diag_i;
    reg signed [18:0] diag_q;
    reg               half_1;

    always @(posedge clk) begin
        half_1 <= half;
        if (half) begin
            ea_i <= s04_i - s26_i;
            ea_q <= s04_q - s26_q;
            eb_i <= d04_i + d26_q;
            eb_q <= d04_q - d26_i;
            oa_i <= s15_i - s37_i;
            oa_q <= s15_q - s37_q;
            diag_i <= d37_i_w - d15_i_w - d15_q_w - d37_q_w;
            diag_q <= d15_i_w - d15_q_w + d37_i_w + d37_q_w;
        end else begin
            ea_i <= s04_i + s26_i;
            ea_q <= s04_q + s26_q;
            eb_i <= d04_i - d26_q;
            eb_q <= d04_q + d26_i;
            oa_i <= s15_i + s37_i;
            oa_q <= s15_q + s37_q;
            diag_i <= d15_i_w - d15_q_w - d37_i_w - d37_q_w;
            diag_q <= d15_i_w + d15_q_w + d37_i_w - d37_q_w;
        end
    end

    // For odd m the term is 23,170 D, of which only the bits above bit 15 and
    // whether the bits below are zero reach the rounded result
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [33:0] product_i = diag_i * C8_DIAGONAL;
    wire signed [33:0] product_q = diag_q * C8_DIAGONAL;
    /* verilator lint_on UNUSEDSIGNAL */

    reg signed [18:0] t_i;
    reg signed [18:0] t_q;
    reg               sticky_i;
    reg               sticky_q;
    reg signed [18:0] ea2_i;
    reg signed [18:0] ea2_q;
    reg signed [18:0] eb2_i;
    reg signed [18:0] eb2_q;
    reg signed [17:0] xa_i;
    reg signed [17:0] xa_q;

    // 23,170 is twice an odd number, so the product's low 15 bits are zero
    // exactly when the low 14 bits of D are. E carries its rounding constant 2.
    always @(posedge clk) begin
        t_i <= product_i[33:15];
        t_q <= product_q[33:15];
        sticky_i <= diag_i[13:0] != 14'd0;
        sticky_q <= diag_q[13:0] != 14'd0;
        ea2_i <= {ea_i[17], ea_i} + 19'sd2;
        ea2_q <= {ea_q[17], ea_q} + 19'sd2;
        eb2_i <= {eb_i[17], eb_i} + 19'sd2;
        eb2_q <= {eb_q[17], eb_q} + 19'sd2;
        xa_i <= half_1 ? -oa_q : oa_i;
        xa_q <= half_1 ? oa_i : oa_q;
    end

    // E + X gives (E + X + 2) >> 2; for the diagonal, E - T loses one more
    // when the dropped bits of T are not zero
    wire signed [19:0] ea_i_w = {ea2_i[18], ea2_i};
    wire signed [19:0] ea_q_w = {ea2_q[18], ea2_q};
    wire signed [19:0] eb_i_w = {eb2_i[18], eb2_i};
    wire signed [19:0] eb_q_w = {eb2_q[18], eb2_q};
    wire signed [19:0] xa_i_w = {{2{xa_i[17]}}, xa_i};
    wire signed [19:0] xa_q_w = {{2{xa_q[17]}}, xa_q};
    wire signed [19:0] t_i_w = {t_i[18], t_i};
    wire signed [19:0] t_q_w = {t_q[18], t_q};

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [19:0] sum_a_plus_i = ea_i_w + xa_i_w;
    wire signed [19:0] sum_a_plus_q = ea_q_w + xa_q_w;
    wire signed [19:0] sum_a_minus_i = ea_i_w - xa_i_w;
    wire signed [19:0] sum_a_minus_q = ea_q_w - xa_q_w;
    wire signed [19:0] sum_b_plus_i = eb_i_w + t_i_w;
    wire signed [19:0] sum_b_plus_q = eb_q_w + t_q_w;
    wire signed [19:0] sum_b_minus_i = eb_i_w + ~t_i_w + {19'd0, ~sticky_i};
    wire signed [19:0] sum_b_minus_q = eb_q_w + ~t_q_w + {19'd0, ~sticky_q};
    /* verilator lint_on UNUSEDSIGNAL */

    // Outputs are held complemented, so that the flops' inverted outputs give
    // the true values
    reg [127:0] out_complement;

    always @(posedge clk) begin
        out_complement[31:0] <= ~{sat16(sum_a_plus_i >>> 2), sat16(sum_a_plus_q >>> 2)};
        out_complement[63:32] <= ~{sat16(sum_b_plus_i >>> 2), sat16(sum_b_plus_q >>> 2)};
        out_complement[95:64] <= ~{sat16(sum_a_minus_i >>> 2), sat16(sum_a_minus_q >>> 2)};
        out_complement[127:96] <= ~{sat16(sum_b_minus_i >>> 2), sat16(sum_b_minus_q >>> 2)};
    end

    assign out_data = ~out_complement;

endmodule
