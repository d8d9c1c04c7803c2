// Beam weighting: one antenna sample per broadcast vector
//
// Rows for this antenna are loaded into the next-row register. A vector is
// copied into a shift register and fed to WEIGHT_MULTIPLIERS complex
// multipliers over 8 / WEIGHT_MULTIPLIERS cycles, multiplier m taking beams
// m x STEPS upwards. The next row becomes current at the first vector whose
// group differs from the current row's. Each 16 x 16 product is built from two
// 16 x 8 halves in the first stage and summed in the second, and the
// accumulator starts at 2^14 so that the final shift rounds.
module b2c_weight #(
    parameter WEIGHT_MULTIPLIERS = 1
) (
    input              clk,
    input              rst_n,
    input      [2:0]   antenna,
    input              bcast_valid,
    input              bcast_kind,
    input      [15:0]  bcast_tag,
    input      [255:0] bcast_data,
    output             busy,
    output reg         wt_valid,
    output reg [31:0]  wt_sample,
    output reg [15:0]  wt_tag
);

    localparam STEPS     = 8 / WEIGHT_MULTIPLIERS;
    localparam M         = WEIGHT_MULTIPLIERS;
    localparam SUM_WIDTH = (M == 1) ? 33 : 34;
    localparam [31:0] LAST_STEP = STEPS - 1;

    integer m;

    // Row and vector capture
    reg [255:0] next_row;
    reg [4:0]   next_group;
    reg [255:0] current_row;
    reg [4:0]   current_group;
    reg         current_valid;
    reg [255:0] vector;
    reg [15:0]  vector_tag;
    reg [4:0]   vector_group;
    reg         stepping;
    reg [2:0]   step;

    wire        row_load    = bcast_valid && bcast_kind && bcast_tag[2:0] == antenna;
    wire        vector_load = bcast_valid && !bcast_kind;

    // Group of subcarrier k is (k / 16) / 9, taken as (k / 16) x 57 / 512,
    // which is exact for every 12-bit k.
    wire [7:0]  k_sixteenths = bcast_tag[11:4];
    wire [4:0]  k_group;
    wire [8:0]  unused_k_fraction;

    assign {k_group, unused_k_fraction} = {k_sixteenths, 5'd0} + {1'b0, k_sixteenths, 4'd0}
                                        + {2'b0, k_sixteenths, 3'd0} + {6'd0, k_sixteenths};

    wire        first_step  = stepping && step == 3'd0;
    wire        last_step   = stepping && step == LAST_STEP[2:0];
    wire        switch_row  = first_step && (!current_valid || vector_group != current_group);

    always @(posedge clk) begin
        if (!rst_n) begin
            next_row      <= 256'd0;
            next_group    <= 5'd0;
            current_row   <= 256'd0;
            current_group <= 5'd0;
            current_valid <= 1'b0;
        end else begin
            if (row_load) begin
                next_row   <= bcast_data;
                next_group <= bcast_tag[7:3];
            end
            if (switch_row) begin
                current_row   <= next_row;
                current_group <= next_group;
                current_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            vector       <= 256'd0;
            vector_tag   <= 16'd0;
            vector_group <= 5'd0;
            stepping     <= 1'b0;
            step         <= 3'd0;
        end else begin
            if (vector_load) begin
                vector       <= bcast_data;
                vector_tag   <= bcast_tag;
                vector_group <= k_group;
            end else if (stepping) begin
                vector <= {32'd0, vector[255:32]};
            end
            if (vector_load) begin
                stepping <= 1'b1;
                step     <= 3'd0;
            end else if (last_step) begin
                stepping <= 1'b0;
                step     <= 3'd0;
            end else if (stepping) begin
                step <= step + 3'd1;
            end
        end
    end

    // Operand registers
    reg  [31:0] op_x [0:M-1];
    reg  [31:0] op_w [0:M-1];
    reg  [2:0]  op_flags;
    wire [31:0] weight_word [0:M-1];

    function [31:0] row_word;
        input [255:0] row;
        input [2:0]   index;
        begin
            row_word = row[32 * index +: 32];
        end
    endfunction

    genvar lane;

    generate
        for (lane = 0; lane < M; lane = lane + 1) begin : g_select
            localparam [31:0] FIRST_BEAM = lane * STEPS;
            wire [2:0] beam = step + FIRST_BEAM[2:0];

            assign weight_word[lane] = switch_row ? row_word(next_row, beam) : row_word(current_row, beam);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            for (m = 0; m < M; m = m + 1) begin
                op_x[m] <= 32'd0;
                op_w[m] <= 32'd0;
            end
            op_flags <= 3'd0;
        end else begin
            for (m = 0; m < M; m = m + 1) begin
                op_x[m] <= vector[32 * m * STEPS +: 32];
                op_w[m] <= weight_word[m];
            end
            op_flags <= {stepping, first_step, last_step};
        end
    end

    // Product halves: a x b = a x b[15:8] x 256 + a x b[7:0]
    reg signed [23:0] half_hi [0:4*M-1];
    reg signed [23:0] half_lo [0:4*M-1];
    reg        [2:0]  half_flags;

    function signed [23:0] times_high;
        input signed [15:0] a;
        input signed [7:0]  b;
        begin
            times_high = a * b;
        end
    endfunction

    function signed [23:0] times_low;
        input signed [15:0] a;
        input        [7:0]  b;
        reg   signed [8:0]  b_signed;
        begin
            b_signed  = {1'b0, b};
            times_low = a * b_signed;
        end
    endfunction

    // Index 4m: xI wI, 4m+1: xQ wQ, 4m+2: xI wQ, 4m+3: xQ wI
    always @(posedge clk) begin
        if (!rst_n) begin
            for (m = 0; m < 4 * M; m = m + 1) begin
                half_hi[m] <= 24'd0;
                half_lo[m] <= 24'd0;
            end
            half_flags <= 3'd0;
        end else begin
            for (m = 0; m < M; m = m + 1) begin
                half_hi[4 * m]     <= times_high(op_x[m][31:16], op_w[m][31:24]);
                half_lo[4 * m]     <= times_low(op_x[m][31:16], op_w[m][23:16]);
                half_hi[4 * m + 1] <= times_high(op_x[m][15:0], op_w[m][15:8]);
                half_lo[4 * m + 1] <= times_low(op_x[m][15:0], op_w[m][7:0]);
                half_hi[4 * m + 2] <= times_high(op_x[m][31:16], op_w[m][15:8]);
                half_lo[4 * m + 2] <= times_low(op_x[m][31:16], op_w[m][7:0]);
                half_hi[4 * m + 3] <= times_high(op_x[m][15:0], op_w[m][31:24]);
                half_lo[4 * m + 3] <= times_low(op_x[m][15:0], op_w[m][23:16]);
            end
            half_flags <= op_flags;
        end
    end

    // Whole products
    reg signed [31:0] product [0:4*M-1];
    reg        [2:0]  product_flags;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (m = 0; m < 4 * M; m = m + 1) begin
                product[m] <= 32'd0;
            end
            product_flags <= 3'd0;
        end else begin
            for (m = 0; m < 4 * M; m = m + 1) begin
                product[m] <= {half_hi[m], 8'd0} + {{8{half_lo[m][23]}}, half_lo[m]};
            end
            product_flags <= half_flags;
        end
    end

    // Complex product of each multiplier
    reg signed [32:0] term_re [0:M-1];
    reg signed [32:0] term_im [0:M-1];
    reg        [2:0]  term_flags;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (m = 0; m < M; m = m + 1) begin
                term_re[m] <= 33'd0;
                term_im[m] <= 33'd0;
            end
            term_flags <= 3'd0;
        end else begin
            for (m = 0; m < M; m = m + 1) begin
                term_re[m] <= {product[4 * m][31], product[4 * m]} - {product[4 * m + 1][31], product[4 * m + 1]};
                term_im[m] <= {product[4 * m + 2][31], product[4 * m + 2]} + {product[4 * m + 3][31], product[4 * m + 3]};
            end
            term_flags <= product_flags;
        end
    end

    // Tag of the vector in the pipeline
    // Each tag register loads when the last step of its vector reaches it and
    // holds for one vector spacing. One multiplier gives the result five
    // cycles after the last step, inside its 8-cycle spacing. Two give it six
    // cycles after, against a 4-cycle spacing, so the pair stage carries the
    // tag once more.
    reg [15:0] done_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_tag <= 16'd0;
        end else if (last_step) begin
            done_tag <= vector_tag;
        end
    end

    // Sum over multipliers
    wire signed [SUM_WIDTH-1:0] sum_re;
    wire signed [SUM_WIDTH-1:0] sum_im;
    wire        [2:0]           sum_flags;
    wire        [15:0]          sum_tag;

    generate
        if (M == 1) begin : g_one
            assign sum_re    = term_re[0];
            assign sum_im    = term_im[0];
            assign sum_flags = term_flags;
            assign sum_tag   = done_tag;
        end else begin : g_two
            reg signed [33:0] pair_re;
            reg signed [33:0] pair_im;
            reg        [2:0]  pair_flags;
            reg        [15:0] pair_tag;

            always @(posedge clk) begin
                if (!rst_n) begin
                    pair_re    <= 34'd0;
                    pair_im    <= 34'd0;
                    pair_flags <= 3'd0;
                end else begin
                    pair_re    <= {term_re[0][32], term_re[0]} + {term_re[1][32], term_re[1]};
                    pair_im    <= {term_im[0][32], term_im[0]} + {term_im[1][32], term_im[1]};
                    pair_flags <= term_flags;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    pair_tag <= 16'd0;
                end else if (term_flags[2] && term_flags[0]) begin
                    pair_tag <= done_tag;
                end
            end

            assign sum_re    = pair_re;
            assign sum_im    = pair_im;
            assign sum_flags = pair_flags;
            assign sum_tag   = pair_tag;
        end
    endgenerate

    // Accumulation, rounding constant preloaded
    reg signed [35:0] acc_re;
    reg signed [35:0] acc_im;
    reg               acc_done;

    wire signed [35:0] sum_re_wide = {{(36-SUM_WIDTH){sum_re[SUM_WIDTH-1]}}, sum_re};
    wire signed [35:0] sum_im_wide = {{(36-SUM_WIDTH){sum_im[SUM_WIDTH-1]}}, sum_im};

    always @(posedge clk) begin
        if (!rst_n) begin
            acc_re   <= 36'd0;
            acc_im   <= 36'd0;
            acc_done <= 1'b0;
        end else begin
            if (sum_flags[2]) begin
                if (sum_flags[1]) begin
                    acc_re <= sum_re_wide + 36'sd16384;
                    acc_im <= sum_im_wide + 36'sd16384;
                end else begin
                    acc_re <= acc_re + sum_re_wide;
                    acc_im <= acc_im + sum_im_wide;
                end
            end
            acc_done <= sum_flags[2] && sum_flags[0];
        end
    end

    // Rounding shift and saturation
    function [15:0] saturate;
        input [20:0] value;
        begin
            if (value[20:15] == 6'b000000 || value[20:15] == 6'b111111) begin
                saturate = value[15:0];
            end else if (value[20]) begin
                saturate = 16'h8000;
            end else begin
                saturate = 16'h7fff;
            end
        end
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            wt_valid  <= 1'b0;
            wt_sample <= 32'd0;
            wt_tag    <= 16'd0;
        end else begin
            wt_valid <= acc_done;
            if (acc_done) begin
                wt_sample <= {saturate(acc_re[35:15]), saturate(acc_im[35:15])};
                wt_tag    <= sum_tag;
            end
        end
    end

    assign busy = stepping || op_flags[2] || half_flags[2] || product_flags[2]
                || sum_flags[2] || term_flags[2] || acc_done || wt_valid;

endmodule
