// Block floating-point expander: PRB unpacking, exponent shift and ingress entries
//
// The first stage takes each PRB's exponent byte out of the payload block and
// packs the mantissa bytes to the top of a 64-bit chunk. The second stage
// appends the chunk to a bit accumulator and takes out up to two sample pairs
// (4W bits each) a cycle, with the exponent and subcarrier of each. The third
// stage sign-extends and shifts the eight mantissas with saturation and
// registers the ingress FIFO entry. Frame ends pass through the same stages,
// so an end always follows the last pair of its frame.
module b2c_bfp_expand (
    input              lane_clk,
    input              lane_rst_n,
    input              test_mode,
    input              pay_valid,
    input              pay_start,
    input      [63:0]  pay_data,
    input      [3:0]   pay_count,
    input              hdr_vlan,
    input      [3:0]   hdr_width,
    input      [3:0]   hdr_symbol,
    input      [9:0]   hdr_start_prb,
    input      [7:0]   hdr_num_prb,
    input              end_valid,
    input              end_ok,
    output reg         prb_drop,

    output             wr_valid,
    output reg         wr_end,
    output             wr_fcs_ok,
    output reg [1:0]   wr_pairs,
    output reg [15:0]  wr_tag,
    output reg [127:0] wr_data,
    input              wr_full,
    input              wr_almost_full
);

    localparam [10:0] CARRIER_PRBS = 11'd273;
    localparam [13:0] CARRIER_SUBCARRIERS = 14'd3276;

    // The zero padding keeps every offset that the registers can hold inside
    // the vector, not only those of widths 8 to 16.
    function [15:0] field_at;
        input [63:0] pair;
        input [5:0]  offset;
        reg   [111:0] padded;
        begin
            padded = {pair, 48'd0};
            field_at = padded[7'd111 - {1'b0, offset} -: 16];
        end
    endfunction

    function [63:0] second_pair;
        input [127:0] bits;
        input [4:0]   width;
        reg   [191:0] padded;
        begin
            padded = {bits, 64'd0};
            second_pair = padded[8'd191 - {1'b0, width, 2'b00} -: 64];
        end
    endfunction

    function [63:0] top_bytes;
        input [3:0] count;
        begin
            top_bytes = ~({64{1'b1}} >> {count, 3'b000});
        end
    endfunction

    // Sign extension of a W-bit mantissa at the top of the field, then the
    // exponent shift with saturation to 16 bits. The shift overflows unless
    // the top (exponent + 1) bits of the mantissa are all equal, and the
    // caller gives those bits as a mask.
    function [15:0] expand;
        input [15:0] field;
        input [4:0]  width;
        input [3:0]  exponent;
        input [15:0] kept_mask;
        reg   [15:0] mantissa;
        reg          overflow;
        begin
            mantissa = $signed(field) >>> (5'd16 - width);
            overflow = ~(&(mantissa | ~kept_mask) | ~|(mantissa & kept_mask));
            expand = overflow ? {mantissa[15], {15{~mantissa[15]}}} : (mantissa << exponent);
        end
    endfunction

    genvar g;

    // Exponent removal
    // A PRB is at least 25 bytes, so a block holds at most one exponent byte.
    // Once the last PRB is complete no boundary takes an exponent, so the bytes
    // after it (the FCS among them) give empty chunks until the frame ends.
    // The width and symbol registers change only at a frame's first payload
    // block, six or more cycles after the previous frame's last one, so the
    // later stages read them directly.
    reg        active;
    reg [7:0]  prbs_left;
    reg [5:0]  bytes_left;
    reg [10:0] prb_number;
    reg [4:0]  width;
    reg [3:0]  symbol;

    wire [4:0]  start_width = (hdr_width == 4'd0) ? 5'd16 : {1'b0, hdr_width};
    wire        now_active = pay_start ? (hdr_num_prb != 8'd0) : active;
    wire [7:0]  now_prbs_left = pay_start ? hdr_num_prb : prbs_left;
    wire [5:0]  now_bytes_left = pay_start ? 6'd0 : bytes_left;
    wire [10:0] now_prb_number = pay_start ? {1'b0, hdr_start_prb} : prb_number;
    wire [4:0]  now_width = pay_start ? start_width : width;
    wire [5:0]  prb_mantissa_bytes = {now_width, 1'b0} + {1'b0, now_width};

    wire       take_block = pay_valid & now_active;
    wire [3:0] first_byte = (pay_start & hdr_vlan) ? 4'd4 : 4'd0;
    wire [3:0] block_bytes = pay_count - first_byte;
    wire [6:0] boundary = {3'd0, first_byte} + {1'b0, now_bytes_left};
    wire       boundary_here = take_block & (boundary < {3'd0, pay_count});
    wire       take_exponent = boundary_here & (now_prbs_left != 8'd0);
    wire [3:0] old_bytes = boundary_here ? now_bytes_left[3:0] : block_bytes;
    wire [3:0] new_bytes = take_exponent ? (pay_count - boundary[3:0] - 4'd1) : 4'd0;
    wire [3:0] chunk_bytes = old_bytes + new_bytes;

    wire [3:0]  pay_exponent [0:7];
    wire [63:0] block_first_high;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_pay_byte
            assign pay_exponent[g] = pay_data[8*g +: 4];
            assign block_first_high[63-8*g -: 8] = pay_data[8*g +: 8];
        end
    endgenerate

    wire [63:0] aligned = first_byte[2] ? {block_first_high[31:0], 32'd0} : block_first_high;
    wire [63:0] old_mask = top_bytes(old_bytes);
    wire [63:0] closed = take_exponent ? ((aligned & old_mask) | ({aligned[55:0], 8'd0} & ~old_mask)) : aligned;
    wire [63:0] chunk = closed & top_bytes(chunk_bytes);

    reg         m_valid;
    reg         m_start;
    reg [3:0]   m_bytes;
    reg [63:0]  m_data;
    reg         m_exponent_valid;
    reg [3:0]   m_exponent;
    reg [13:0]  m_subcarrier_base;
    reg         m_end;
    reg         m_end_ok;
    wire        m_clk;

    always @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            active <= 1'b0;
            prbs_left <= 8'd0;
            bytes_left <= 6'd0;
            prb_number <= 11'd0;
            width <= 5'd16;
            symbol <= 4'd0;
        end else begin
            if (end_valid) begin
                active <= 1'b0;
            end else if (pay_start) begin
                active <= now_active;
            end
            if (pay_valid) begin
                prbs_left <= now_prbs_left - {7'd0, take_exponent};
                prb_number <= now_prb_number + {10'd0, take_exponent};
                if (take_exponent) begin
                    bytes_left <= prb_mantissa_bytes - {2'd0, new_bytes};
                end else if (boundary_here) begin
                    bytes_left <= 6'd0;
                end else begin
                    bytes_left <= now_bytes_left - {2'd0, block_bytes};
                end
            end
            if (pay_start) begin
                width <= start_width;
                symbol <= hdr_symbol;
            end
        end
    end

    always @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            m_valid <= 1'b0;
            m_start <= 1'b0;
            m_bytes <= 4'd0;
            m_exponent_valid <= 1'b0;
            m_exponent <= 4'd0;
            m_subcarrier_base <= 14'd0;
            m_end <= 1'b0;
            m_end_ok <= 1'b0;
            prb_drop <= 1'b0;
        end else begin
            m_valid <= take_block;
            m_start <= take_block & pay_start;
            m_bytes <= chunk_bytes;
            m_exponent_valid <= take_exponent;
            m_exponent <= pay_exponent[boundary[2:0]];
            if (pay_start) begin
                m_subcarrier_base <= {1'b0, hdr_start_prb, 3'b000} + {2'b00, hdr_start_prb, 2'b00};
            end
            m_end <= end_valid;
            m_end_ok <= end_ok;
            prb_drop <= take_exponent & (now_prb_number >= CARRIER_PRBS);
        end
    end

    b2c_clock_gate u_m_gate (
        .clk         (lane_clk),
        .enable      (take_block | ~lane_rst_n),
        .test_enable (test_mode),
        .gated_clk   (m_clk)
    );

    always @(posedge m_clk) begin
        if (!lane_rst_n) begin
            m_data <= 64'd0;
        end else begin
            m_data <= chunk;
        end
    end

    // Pair extraction
    // The stock holds fewer than 4W bits after each cycle and a chunk adds at
    // most 64, so two pairs a cycle always keep up. A PRB's mantissas are a
    // whole number of pairs, and its last pairs leave in the cycle that brings
    // the next exponent, so one exponent register is enough. Bytes and pairs
    // are both whole nibbles, so the stock is counted in nibbles. A frame cut
    // inside a PRB leaves fewer than 4W bits at its own width, which could
    // make a pair at a narrower one, so the count is cleared at every frame's
    // first payload block, in the cycle that loads the frame's width: pairs
    // are then taken only from the frame's own chunks, also in a frame that
    // has no PRB and so takes no block.
    reg [127:0] stock;
    reg [3:0]   stock_nibbles;
    reg [3:0]   exponent;
    reg [2:0]   prb_pairs;
    reg [13:0]  subcarrier;
    wire        stock_clk;

    wire [127:0] base_stock = m_start ? 128'd0 : stock;
    wire [3:0]   base_nibbles = m_start ? 4'd0 : stock_nibbles;
    wire [2:0]   base_pairs = m_start ? 3'd6 : prb_pairs;
    wire [13:0]  base_subcarrier = m_start ? m_subcarrier_base : subcarrier;

    wire [3:0]   in_bytes = m_valid ? m_bytes : 4'd0;
    wire [127:0] merged = base_stock | ({m_data, 64'd0} >> {base_nibbles, 2'b00});
    wire [5:0]   merged_nibbles = {2'b00, base_nibbles} + {1'b0, in_bytes, 1'b0};
    wire [5:0]   two_pair_nibbles = {width, 1'b0};
    wire         two_ready = merged_nibbles >= two_pair_nibbles;
    wire         one_ready = merged_nibbles >= {1'b0, width};
    wire [1:0]   pairs_ready = two_ready ? 2'd2 : {1'b0, one_ready};
    wire [5:0]   taken_nibbles = two_ready ? two_pair_nibbles : (one_ready ? {1'b0, width} : 6'd0);

    wire [2:0]  old_pairs = 3'd6 - base_pairs;
    wire [3:0]  exponent0 = (m_exponent_valid & (old_pairs == 3'd0)) ? m_exponent : exponent;
    wire [3:0]  exponent1 = (m_exponent_valid & (old_pairs <= 3'd1)) ? m_exponent : exponent;
    wire [13:0] subcarrier1 = base_subcarrier + 14'd2;
    wire        keep0 = one_ready & (base_subcarrier < CARRIER_SUBCARRIERS);
    wire        keep1 = two_ready & (subcarrier1 < CARRIER_SUBCARRIERS);

    reg [1:0]   x_pairs;
    reg [15:0]  x_tag;
    reg [3:0]   x_exponent0;
    reg [3:0]   x_exponent1;
    reg [63:0]  x_pair0;
    reg [63:0]  x_pair1;
    reg         x_end;
    reg         x_end_ok;
    wire        x_clk;

    always @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            stock_nibbles <= 4'd0;
            exponent <= 4'd0;
            prb_pairs <= 3'd6;
            subcarrier <= 14'd0;
        end else if (m_valid) begin
            stock_nibbles <= merged_nibbles[3:0] - taken_nibbles[3:0];
            exponent <= m_exponent_valid ? m_exponent : exponent;
            prb_pairs <= m_exponent_valid ? ({1'b0, pairs_ready} - old_pairs) : (base_pairs + {1'b0, pairs_ready});
            subcarrier <= base_subcarrier + {11'd0, pairs_ready, 1'b0};
        end else if (pay_start) begin
            stock_nibbles <= 4'd0;
        end
    end

    b2c_clock_gate u_stock_gate (
        .clk         (lane_clk),
        .enable      (m_valid | ~lane_rst_n),
        .test_enable (test_mode),
        .gated_clk   (stock_clk)
    );

    always @(posedge stock_clk) begin
        if (!lane_rst_n) begin
            stock <= 128'd0;
        end else begin
            stock <= merged << {taken_nibbles, 2'b00};
        end
    end

    always @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            x_pairs <= 2'd0;
            x_tag <= 16'd0;
            x_exponent0 <= 4'd0;
            x_exponent1 <= 4'd0;
            x_end <= 1'b0;
            x_end_ok <= 1'b0;
        end else begin
            x_pairs <= keep1 ? 2'd2 : {1'b0, keep0};
            x_tag <= {symbol, base_subcarrier[11:0]};
            x_exponent0 <= exponent0;
            x_exponent1 <= exponent1;
            x_end <= m_end;
            x_end_ok <= m_end_ok;
        end
    end

    b2c_clock_gate u_x_gate (
        .clk         (lane_clk),
        .enable      (m_valid | ~lane_rst_n),
        .test_enable (test_mode),
        .gated_clk   (x_clk)
    );

    always @(posedge x_clk) begin
        if (!lane_rst_n) begin
            x_pair0 <= 64'd0;
            x_pair1 <= 64'd0;
        end else begin
            x_pair0 <= merged[127:64];
            x_pair1 <= second_pair(merged, width);
        end
    end

    // Expansion
    // A pair holds I and Q of its even subcarrier, then I and Q of the odd one.
    wire [127:0] samples;

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_pair
            wire [63:0] pair = (g == 0) ? x_pair0 : x_pair1;
            wire [3:0]  pair_exponent = (g == 0) ? x_exponent0 : x_exponent1;
            wire [15:0] kept_mask = $signed(16'h8000) >>> pair_exponent;
            wire [5:0]  i1_offset = {width, 1'b0};
            wire [5:0]  q1_offset = i1_offset + {1'b0, width};

            assign samples[64*g +: 64] = {expand(field_at(pair, i1_offset), width, pair_exponent, kept_mask),
                                          expand(field_at(pair, q1_offset), width, pair_exponent, kept_mask),
                                          expand(pair[63:48], width, pair_exponent, kept_mask),
                                          expand(field_at(pair, {1'b0, width}), width, pair_exponent, kept_mask)};
        end
    endgenerate

    // Ingress entry
    // Data entries keep the last FIFO place free for the frame end, and a
    // frame that lost an entry ends with a failed FCS so that the top clears
    // what it did receive.
    reg  out_valid;
    reg  out_ok;
    reg  lost;
    wire out_clk;

    assign wr_valid = out_valid & (wr_end ? ~wr_full : ~wr_almost_full);
    assign wr_fcs_ok = out_ok & ~lost;

    always @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            out_valid <= 1'b0;
            out_ok <= 1'b0;
            lost <= 1'b0;
            wr_end <= 1'b0;
            wr_pairs <= 2'd0;
            wr_tag <= 16'd0;
        end else begin
            out_valid <= x_end | (x_pairs != 2'd0);
            out_ok <= x_end_ok;
            if (out_valid & wr_end) begin
                lost <= 1'b0;
            end else if (out_valid & wr_almost_full) begin
                lost <= 1'b1;
            end
            wr_end <= x_end;
            wr_pairs <= x_pairs;
            wr_tag <= x_tag;
        end
    end

    b2c_clock_gate u_out_gate (
        .clk         (lane_clk),
        .enable      ((x_pairs != 2'd0) | ~lane_rst_n),
        .test_enable (test_mode),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        if (!lane_rst_n) begin
            wr_data <= 128'd0;
        end else begin
            wr_data <= samples;
        end
    end

endmodule
