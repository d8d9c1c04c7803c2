// Twiddle multiplier: sat16(rnd(x W, 15)) with the exact complex product.
// Each real product is formed as two halves of the twiddle factor, the upper
// byte signed and the lower byte unsigned. We add the upper and the lower
// halves apart in the second cycle, and in the third only the part of the lower
// sums above bit 8 joins the upper sums, which gives the same rounded value
// because the upper sums have no bits below the rounding point. The output
// follows the input registers by three cycles.
module b2c_twiddle_mult (
    input              clk,
    input              rst_n,
    input      [31:0]  sample,
    input      [15:0]  twiddle_re,
    input      [15:0]  twiddle_im,
    output reg [31:0]  product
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

    function signed [23:0] times_high;
        input signed [15:0] a;
        input signed [7:0]  b;
        begin
            times_high = a * b;
        end
    endfunction

    function signed [24:0] times_low;
        input signed [15:0] a;
        input        [7:0]  b;
        reg   signed [8:0]  b_signed;
        begin
            b_signed = {1'b0, b};
            times_low = a * b_signed;
        end
    endfunction

    wire signed [15:0] x_re = sample[31:16];
    wire signed [15:0] x_im = sample[15:0];

    // Half products
    reg signed [23:0] re_re_high;
    reg signed [24:0] re_re_low;
    reg signed [23:0] im_im_high;
    reg signed [24:0] im_im_low;
    reg signed [23:0] re_im_high;
    reg signed [24:0] re_im_low;
    reg signed [23:0] im_re_high;
    reg signed [24:0] im_re_low;

    always @(posedge clk) begin
        if (!rst_n) begin
            re_re_high <= 24'sd0;
            re_re_low <= 25'sd0;
            im_im_high <= 24'sd0;
            im_im_low <= 25'sd0;
            re_im_high <= 24'sd0;
            re_im_low <= 25'sd0;
            im_re_high <= 24'sd0;
            im_re_low <= 25'sd0;
        end else begin
            re_re_high <= times_high(x_re, twiddle_re[15:8]);
            re_re_low <= times_low(x_re, twiddle_re[7:0]);
            im_im_high <= times_high(x_im, twiddle_im[15:8]);
            im_im_low <= times_low(x_im, twiddle_im[7:0]);
            re_im_high <= times_high(x_re, twiddle_im[15:8]);
            re_im_low <= times_low(x_re, twiddle_im[7:0]);
            im_re_high <= times_high(x_im, twiddle_re[15:8]);
            im_re_low <= times_low(x_im, twiddle_re[7:0]);
        end
    end

    // Upper and lower sums, with the rounding constant in the lower one. The
    // bits below the rounding point are dropped by design.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [25:0] low_re = re_re_low - im_im_low;
    wire signed [25:0] low_im = re_im_low + im_re_low;
    wire signed [26:0] round_re = low_re + 27'sd16384;
    wire signed [26:0] round_im = low_im + 27'sd16384;

    reg signed [24:0] high_re;
    reg signed [24:0] high_im;
    reg signed [18:0] carry_re;
    reg signed [18:0] carry_im;

    always @(posedge clk) begin
        if (!rst_n) begin
            high_re <= 25'sd0;
            high_im <= 25'sd0;
            carry_re <= 19'sd0;
            carry_im <= 19'sd0;
        end else begin
            high_re <= re_re_high - im_im_high;
            high_im <= re_im_high + im_re_high;
            carry_re <= round_re[26:8];
            carry_im <= round_im[26:8];
        end
    end

    // (high x 256 + low + 2^14) >> 15 = (high + (low + 2^14) >> 8) >> 7
    wire signed [25:0] sum_re = {high_re[24], high_re} + {{7{carry_re[18]}}, carry_re};
    wire signed [25:0] sum_im = {high_im[24], high_im} + {{7{carry_im[18]}}, carry_im};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (!rst_n) begin
            product <= 32'd0;
        end else begin
            product <= {sat16(sum_re[25:7]), sat16(sum_im[25:7])};
        end
    end

endmodule
