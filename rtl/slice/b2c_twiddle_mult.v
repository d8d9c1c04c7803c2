// Twiddle multiplier: sat16(rnd(x W, 15)) with the exact complex product.
// We use three real products, k1 = Wr (xi + xq), k2 = xi (Wq - Wr) and
// k3 = xq (Wr + Wq), so the real part is k1 - k3 and the imaginary part k1 + k2.
// Each product is split on its 17-bit operand into a low part of nine unsigned
// bits and a high part of eight signed bits, which are summed apart and joined
// in the last stage. The product follows the inputs by four cycles.
module b2c_twiddle_mult (
    input              clk,
    input      [31:0]  sample,
    input      [15:0]  twiddle_re,
    input      [15:0]  twiddle_im,
    output     [31:0]  product
);

    function signed [15:0] sat16;
        input signed [18:0] value;
        begin
            if (value > 19'sd32767) begin
                sat16 = 16'sd32767;
            end else if (value < -19'sd32768) begin
                sat16 = -16'sd32768;
            end else begin
                sat16 = value[15:0];
            end
        end
    endfunction

    wire signed [16:0] x_i = {sample[31], sample[31:16]};
    wire signed [16:0] x_q = {sample[15], sample[15:0]};
    wire signed [16:0] w_re = {twiddle_re[15], twiddle_re};
    wire signed [16:0] w_im = {twiddle_im[15], twiddle_im};

    // Operands
    reg signed [15:0] a_i;
    reg signed [15:0] a_q;
    reg signed [15:0] c_re;
    reg signed [16:0] x_sum;
    reg signed [16:0] w_diff;
    reg signed [16:0] w_sum;

    always @(posedge clk) begin
        a_i <= sample[31:16];
        a_q <= sample[15:0];
        c_re <= twiddle_re;
        x_sum <= x_i + x_q;
        w_diff <= w_im - w_re;
        w_sum <= w_re + w_im;
    end

    // Low and high parts of the products
    reg signed [25:0] k1_low;
    reg signed [25:0] k2_low;
    reg signed [25:0] k3_low;
    reg signed [23:0] k1_high;
    reg signed [23:0] k2_high;
    reg signed [23:0] k3_high;

    always @(posedge clk) begin
        k1_low <= c_re * $signed({1'b0, x_sum[8:0]});
        k2_low <= a_i * $signed({1'b0, w_diff[8:0]});
        k3_low <= a_q * $signed({1'b0, w_sum[8:0]});
        k1_high <= c_re * $signed(x_sum[16:9]);
        k2_high <= a_i * $signed(w_diff[16:9]);
        k3_high <= a_q * $signed(w_sum[16:9]);
    end

    // Sums of the parts, with the rounding constant in the low sums
    reg signed [24:0] re_high;
    reg signed [24:0] im_high;
    reg signed [26:0] re_low;
    reg signed [26:0] im_low;

    always @(posedge clk) begin
        re_high <= {k1_high[23], k1_high} - {k3_high[23], k3_high};
        im_high <= {k1_high[23], k1_high} + {k2_high[23], k2_high};
        re_low <= {k1_low[25], k1_low} - {k3_low[25], k3_low} + 27'sd16384;
        im_low <= {k1_low[25], k1_low} + {k2_low[25], k2_low} + 27'sd16384;
    end

    // Joined sums; the bits below the rounding point are dropped by design
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [33:0] sum_re = {re_high, 9'd0} + {{7{re_low[26]}}, re_low};
    wire signed [33:0] sum_im = {im_high, 9'd0} + {{7{im_low[26]}}, im_low};
    /* verilator lint_on UNUSEDSIGNAL */

    // The product is held complemented, so that the flops' inverted outputs
    // give the true value
    reg [31:0] product_complement;

    always @(posedge clk) begin
        product_complement <= ~{sat16(sum_re[33:15]), sat16(sum_im[33:15])};
    end

    assign product = ~product_complement;

endmodule
