// Exact radix-8 stage: R8(x)[m] = sat16(rnd(sum of x[i] C8[i m mod 8], 17)).
// We split the sum into even and odd four-point transforms E and O, so that
// R8[m] and R8[m + 4] are 32,768 E[m] plus and minus C8[m] O[m]; this is exact
// because C8[t + 2] is exactly j C8[t] in the rounded table. For odd m the
// diagonal term is 23,170 D, and only its part above bit 15 and whether its low
// bits are zero reach the final sum, which rounds the same. The outputs follow
// the input register by three cycles.
module b2c_radix8 (
    input              clk,
    input              rst_n,
    input      [255:0] in_data,
    output reg [255:0] out_data
);

    localparam signed [15:0] C8_DIAGONAL = 16'sd23170;

    function signed [15:0] sat16;
        input signed [35:0] value;
        begin
            if (value > 36'sd32767) begin
                sat16 = 16'sd32767;
            end else if (value < -36'sd32768) begin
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

    // Four-point transforms of the even and odd inputs
    wire signed [16:0] ea_i = x_i[0] + x_i[4];
    wire signed [16:0] ea_q = x_q[0] + x_q[4];
    wire signed [16:0] eb_i = x_i[0] - x_i[4];
    wire signed [16:0] eb_q = x_q[0] - x_q[4];
    wire signed [16:0] ec_i = x_i[2] + x_i[6];
    wire signed [16:0] ec_q = x_q[2] + x_q[6];
    wire signed [16:0] ed_i = x_i[2] - x_i[6];
    wire signed [16:0] ed_q = x_q[2] - x_q[6];
    wire signed [16:0] oa_i = x_i[1] + x_i[5];
    wire signed [16:0] oa_q = x_q[1] + x_q[5];
    wire signed [16:0] ob_i = x_i[1] - x_i[5];
    wire signed [16:0] ob_q = x_q[1] - x_q[5];
    wire signed [16:0] oc_i = x_i[3] + x_i[7];
    wire signed [16:0] oc_q = x_q[3] + x_q[7];
    wire signed [16:0] od_i = x_i[3] - x_i[7];
    wire signed [16:0] od_q = x_q[3] - x_q[7];

    wire signed [18:0] wb_i = {{2{ob_i[16]}}, ob_i};
    wire signed [18:0] wb_q = {{2{ob_q[16]}}, ob_q};
    wire signed [18:0] wd_i = {{2{od_i[16]}}, od_i};
    wire signed [18:0] wd_q = {{2{od_q[16]}}, od_q};

    reg signed [17:0] e0_i;
    reg signed [17:0] e0_q;
    reg signed [17:0] e1_i;
    reg signed [17:0] e1_q;
    reg signed [17:0] e2_i;
    reg signed [17:0] e2_q;
    reg signed [17:0] e3_i;
    reg signed [17:0] e3_q;
    reg signed [17:0] o0_i;
    reg signed [17:0] o0_q;
    reg signed [17:0] o2_i;
    reg signed [17:0] o2_q;
    reg signed [18:0] d1_i;
    reg signed [18:0] d1_q;
    reg signed [18:0] d3_i;
    reg signed [18:0] d3_q;

    // With O1 = ob + j od and O3 = ob - j od, C8[1] O1 = 23,170 ((O1i - O1q) + j (O1i + O1q))
    // and C8[3] O3 = 23,170 (-(O3i + O3q) + j (O3i - O3q))
    always @(posedge clk) begin
        if (!rst_n) begin
            e0_i <= 18'sd0;
            e0_q <= 18'sd0;
            e1_i <= 18'sd0;
            e1_q <= 18'sd0;
            e2_i <= 18'sd0;
            e2_q <= 18'sd0;
            e3_i <= 18'sd0;
            e3_q <= 18'sd0;
            o0_i <= 18'sd0;
            o0_q <= 18'sd0;
            o2_i <= 18'sd0;
            o2_q <= 18'sd0;
            d1_i <= 19'sd0;
            d1_q <= 19'sd0;
            d3_i <= 19'sd0;
            d3_q <= 19'sd0;
        end else begin
            e0_i <= ea_i + ec_i;
            e0_q <= ea_q + ec_q;
            e2_i <= ea_i - ec_i;
            e2_q <= ea_q - ec_q;
            e1_i <= eb_i - ed_q;
            e1_q <= eb_q + ed_i;
            e3_i <= eb_i + ed_q;
            e3_q <= eb_q - ed_i;
            o0_i <= oa_i + oc_i;
            o0_q <= oa_q + oc_q;
            o2_i <= oa_i - oc_i;
            o2_q <= oa_q - oc_q;
            d1_i <= wb_i - wb_q - wd_q - wd_i;
            d1_q <= wb_i + wb_q - wd_q + wd_i;
            d3_i <= wd_i - wb_i - wb_q - wd_q;
            d3_q <= wb_i - wb_q + wd_q + wd_i;
        end
    end

    // Even outputs are 32,768 times a sum, so rounding by 17 bits is by 2 bits.
    // The bits below the rounding point are dropped by design.
    /* verilator lint_off UNUSEDSIGNAL */
    function signed [15:0] round_even;
        input signed [18:0] value;
        reg signed [19:0] rounded;
        begin
            rounded = value + 20'sd2;
            round_even = sat16({{18{rounded[19]}}, rounded[19:2]});
        end
    endfunction

    // The part of 23,170 D above bit 15, and whether any bit below it is set
    function [19:0] diagonal;
        input signed [18:0] value;
        reg signed [33:0] product;
        begin
            product = value * C8_DIAGONAL;
            diagonal = {product[33:15], |product[14:0]};
        end
    endfunction

    /* verilator lint_on UNUSEDSIGNAL */

    wire signed [18:0] s0_i = e0_i + o0_i;
    wire signed [18:0] s0_q = e0_q + o0_q;
    wire signed [18:0] s4_i = e0_i - o0_i;
    wire signed [18:0] s4_q = e0_q - o0_q;
    wire signed [18:0] s2_i = e2_i - o2_q;
    wire signed [18:0] s2_q = e2_q + o2_i;
    wire signed [18:0] s6_i = e2_i + o2_q;
    wire signed [18:0] s6_q = e2_q - o2_i;

    reg [127:0]       even_out;
    reg signed [17:0] f1_i;
    reg signed [17:0] f1_q;
    reg signed [17:0] f3_i;
    reg signed [17:0] f3_q;
    reg [19:0] t1_i;
    reg [19:0] t1_q;
    reg [19:0] t3_i;
    reg [19:0] t3_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            even_out <= 128'd0;
            f1_i <= 18'sd0;
            f1_q <= 18'sd0;
            f3_i <= 18'sd0;
            f3_q <= 18'sd0;
            t1_i <= 20'd0;
            t1_q <= 20'd0;
            t3_i <= 20'd0;
            t3_q <= 20'd0;
        end else begin
            even_out <= {round_even(s6_i), round_even(s6_q), round_even(s4_i), round_even(s4_q),
                         round_even(s2_i), round_even(s2_q), round_even(s0_i), round_even(s0_q)};
            f1_i <= e1_i;
            f1_q <= e1_q;
            f3_i <= e3_i;
            f3_q <= e3_q;
            t1_i <= diagonal(d1_i);
            t1_q <= diagonal(d1_q);
            t3_i <= diagonal(d3_i);
            t3_q <= diagonal(d3_q);
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    // E + T gives (E + T_high + 2) >> 2, E - T gives (E - T_high - (low bits set) + 2) >> 2
    function signed [15:0] round_plus;
        input signed [17:0] e;
        input [19:0] t;
        reg signed [20:0] sum;
        begin
            sum = {{3{e[17]}}, e} + {{2{t[19]}}, t[19:1]} + 21'sd2;
            round_plus = sat16({{17{sum[20]}}, sum[20:2]});
        end
    endfunction

    function signed [15:0] round_minus;
        input signed [17:0] e;
        input [19:0] t;
        reg signed [20:0] sum;
        begin
            sum = {{3{e[17]}}, e} - {{2{t[19]}}, t[19:1]} - {20'd0, t[0]} + 21'sd2;
            round_minus = sat16({{17{sum[20]}}, sum[20:2]});
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (!rst_n) begin
            out_data <= 256'd0;
        end else begin
            out_data[31:0]    <= even_out[31:0];
            out_data[63:32]   <= {round_plus(f1_i, t1_i), round_plus(f1_q, t1_q)};
            out_data[95:64]   <= even_out[63:32];
            out_data[127:96]  <= {round_plus(f3_i, t3_i), round_plus(f3_q, t3_q)};
            out_data[159:128] <= even_out[95:64];
            out_data[191:160] <= {round_minus(f1_i, t1_i), round_minus(f1_q, t1_q)};
            out_data[223:192] <= even_out[127:96];
            out_data[255:224] <= {round_minus(f3_i, t3_i), round_minus(f3_q, t3_q)};
        end
    end

endmodule
