// Lane receiver: frame delineation, header checks, FCS and lane counters
//
// We register each block at the pins and follow frames on the control mask.
// The Ethernet, eCPRI and U-plane headers are checked as their blocks pass, and
// the payload blocks go on to the expander with the section fields beside them.
// The FCS is checked as the CRC-32 residue over the whole frame, eight bytes a
// cycle, and the frame's result reaches the expander one cycle after its last
// payload block.
module b2c_lane_rx (
    input             lane_clk,
    input             lane_rst_n,
    input             test_mode,
    input      [63:0] lane_data,
    input      [7:0]  lane_ctrl,

    output reg        pay_valid,
    output reg        pay_start,
    output reg [63:0] pay_data,
    output reg [3:0]  pay_count,
    output reg        hdr_vlan,
    output reg [3:0]  hdr_width,
    output reg [3:0]  hdr_symbol,
    output reg [9:0]  hdr_start_prb,
    output reg [7:0]  hdr_num_prb,
    output reg        end_valid,
    output reg        end_ok,
    input             prb_drop,

    input             reg_req,
    input             reg_write,
    input      [11:0] reg_addr,
    output reg        reg_ack,
    output reg [31:0] reg_rdata,
    output reg [1:0]  reg_status
);

    localparam [63:0] IDLE_DATA   = 64'h0707_0707_0707_0707;
    localparam [31:0] CRC_POLY    = 32'hEDB8_8320;
    localparam [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

    // CRC-32, reflected, first byte in bits 7:0
    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer      bit_index;
        reg   [31:0] state;
        reg          feedback;
        begin
            state = crc;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                feedback = state[0] ^ data[bit_index];
                state = {1'b0, state[31:1]} ^ ({32{feedback}} & CRC_POLY);
            end
            crc_byte = state;
        end
    endfunction

    function [31:0] crc_2_bytes;
        input [31:0] crc;
        input [15:0] data;
        begin
            crc_2_bytes = crc_byte(crc_byte(crc, data[7:0]), data[15:8]);
        end
    endfunction

    function [31:0] crc_4_bytes;
        input [31:0] crc;
        input [31:0] data;
        begin
            crc_4_bytes = crc_2_bytes(crc_2_bytes(crc, data[15:0]), data[31:16]);
        end
    endfunction

    function [31:0] crc_8_bytes;
        input [31:0] crc;
        input [63:0] data;
        begin
            crc_8_bytes = crc_4_bytes(crc_4_bytes(crc, data[31:0]), data[63:32]);
        end
    endfunction

    genvar g;

    // Pin registers
    reg [63:0] in_data;
    reg [7:0]  in_ctrl;

    always @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            in_data <= IDLE_DATA;
            in_ctrl <= 8'hFF;
        end else begin
            in_data <= lane_data;
            in_ctrl <= lane_ctrl;
        end
    end

    // Block type
    wire [7:0] in_fd;
    wire [7:0] in_idle;
    wire [7:0] term_at;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_block_byte
            localparam [7:0] CTRL_FROM = 8'hFF << g;
            localparam [7:0] CTRL_AFTER = 8'hFE << g;

            assign in_fd[g] = in_data[8*g +: 8] == 8'hFD;
            assign in_idle[g] = in_data[8*g +: 8] == 8'h07;
            assign term_at[g] = (in_ctrl == CTRL_FROM) & in_fd[g] & (&(in_idle | ~CTRL_AFTER));
        end
    endgenerate

    wire       start_block = (in_ctrl == 8'h01) & (in_data[7:0] == 8'hFB);
    wire       data_block = in_ctrl == 8'h00;
    wire       term_block = |term_at;
    wire [2:0] term_position = {|term_at[7:4], term_at[7] | term_at[6] | term_at[3] | term_at[2],
                                term_at[7] | term_at[5] | term_at[3] | term_at[1]};

    // Frame blocks
    // A start block inside a frame ends that frame as an error and begins the
    // next one, so the header checks always restart at block 0.
    reg        in_frame;
    reg [2:0]  block_index;
    reg        f_valid;
    reg        f_first;
    reg        f_last;
    reg        f_error;
    reg [3:0]  f_count;
    reg [2:0]  f_index;
    reg [63:0] f_data;
    wire       f_clk;

    always @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            in_frame <= 1'b0;
            block_index <= 3'd0;
            f_valid <= 1'b0;
            f_first <= 1'b0;
            f_last <= 1'b0;
            f_error <= 1'b0;
            f_count <= 4'd0;
            f_index <= 3'd0;
        end else begin
            in_frame <= start_block | (in_frame & data_block);
            if (in_frame & data_block) begin
                block_index <= (block_index == 3'd5) ? 3'd5 : block_index + 3'd1;
            end else begin
                block_index <= 3'd0;
            end
            f_valid <= in_frame;
            f_first <= block_index == 3'd0;
            f_last <= ~data_block;
            f_error <= ~data_block & ~term_block;
            f_count <= data_block ? 4'd8 : (term_block ? {1'b0, term_position} : 4'd0);
            f_index <= block_index;
        end
    end

    b2c_clock_gate u_f_gate (
        .clk         (lane_clk),
        .enable      (in_frame | ~lane_rst_n),
        .test_enable (test_mode),
        .gated_clk   (f_clk)
    );

    always @(posedge f_clk) begin
        if (!lane_rst_n) begin
            f_data <= 64'd0;
        end else begin
            f_data <= in_data;
        end
    end

    wire [7:0] f_byte [0:7];

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_frame_byte
            assign f_byte[g] = f_data[8*g +: 8];
        end
    endgenerate

    // FCS
    // The last block holds 0 to 7 bytes, taken as 4, 2 and 1 byte steps.
    reg [31:0] crc;

    wire [31:0] crc_from = f_first ? 32'hFFFF_FFFF : crc;
    wire [31:0] crc_full = crc_8_bytes(crc_from, f_data);
    wire [31:0] crc_step4 = f_count[2] ? crc_4_bytes(crc_from, f_data[31:0]) : crc_from;
    wire [23:0] rest_after4 = f_count[2] ? f_data[55:32] : f_data[23:0];
    wire [31:0] crc_step2 = f_count[1] ? crc_2_bytes(crc_step4, rest_after4[15:0]) : crc_step4;
    wire [7:0]  rest_after2 = f_count[1] ? rest_after4[23:16] : rest_after4[7:0];
    wire [31:0] crc_step1 = f_count[0] ? crc_byte(crc_step2, rest_after2) : crc_step2;

    always @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            crc <= 32'hFFFF_FFFF;
        end else if (f_valid) begin
            crc <= f_last ? crc_step1 : crc_full;
        end
    end

    // Frame length
    reg [15:0] frame_length;

    wire [16:0] length_sum = {1'b0, f_first ? 16'd0 : frame_length} + {13'd0, f_count};

    always @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            frame_length <= 16'd0;
        end else if (f_valid) begin
            frame_length <= length_sum[16] ? 16'hFFFF : length_sum[15:0];
        end
    end

    // Header checks
    // Without a VLAN tag the section fields are in block 3 (bytes 24 to 31);
    // the tag moves them four bytes on, so the last of them lands in block 4.
    reg hdr_done;
    reg hdr_bad;

    wire at_block1 = f_valid & (f_index == 3'd1);
    wire at_block2 = f_valid & (f_index == 3'd2);
    wire at_block3 = f_valid & (f_index == 3'd3);
    wire at_block4 = f_valid & (f_index == 3'd4);

    wire vlan_tag = (f_byte[4] == 8'h81) & (f_byte[5] == 8'h00);
    wire ecpri_plain = (f_byte[4] == 8'hAE) & (f_byte[5] == 8'hFE) & (f_byte[7] == 8'h00);
    wire ecpri_tagged = (f_byte[0] == 8'hAE) & (f_byte[1] == 8'hFE) & (f_byte[3] == 8'h00);

    wire [5:0] symbol_field = hdr_vlan ? f_byte[5][5:0] : f_byte[1][5:0];
    wire [1:0] start_high_bits = hdr_vlan ? f_byte[7][1:0] : f_byte[3][1:0];
    wire [7:0] start_low_byte = hdr_vlan ? f_byte[0] : f_byte[4];
    wire [7:0] num_byte = hdr_vlan ? f_byte[1] : f_byte[5];
    wire [7:0] comp_byte = hdr_vlan ? f_byte[2] : f_byte[6];

    wire symbol_bad = symbol_field > 6'd13;
    wire comp_bad = (comp_byte[3:0] != 4'd1) | ((comp_byte[7:4] != 4'd0) & ~comp_byte[7]);
    wire section_block = hdr_vlan ? at_block4 : at_block3;
    wire section_whole = hdr_vlan ? (f_count >= 4'd4) : f_count[3];

    wire block_bad = (at_block1 & ~vlan_tag & ~ecpri_plain)
                   | (at_block2 & (hdr_vlan ? ~ecpri_tagged : f_byte[6][7]))
                   | (at_block3 & (symbol_bad | (hdr_vlan ? f_byte[2][7] : comp_bad)))
                   | (at_block4 & hdr_vlan & comp_bad);

    wire hdr_done_next = ~f_first & (hdr_done | (section_block & section_whole));
    wire hdr_bad_next = ~f_first & (hdr_bad | block_bad);

    always @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            hdr_done <= 1'b0;
            hdr_bad <= 1'b0;
        end else if (f_valid) begin
            hdr_done <= hdr_done_next;
            hdr_bad <= hdr_bad_next;
        end
    end

    always @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            hdr_vlan <= 1'b0;
            hdr_symbol <= 4'd0;
            hdr_start_prb <= 10'd0;
            hdr_num_prb <= 8'd0;
            hdr_width <= 4'd0;
        end else begin
            if (at_block1) begin
                hdr_vlan <= vlan_tag;
            end
            if (at_block3) begin
                hdr_symbol <= symbol_field[3:0];
                hdr_start_prb[9:8] <= start_high_bits;
            end
            if (section_block) begin
                hdr_start_prb[7:0] <= start_low_byte;
                hdr_num_prb <= num_byte;
                hdr_width <= comp_byte[7:4];
            end
        end
    end

    // Payload towards the expander
    reg  fin_valid;
    reg  fin_error;
    wire pay_clk;

    always @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            pay_valid <= 1'b0;
            pay_start <= 1'b0;
            pay_count <= 4'd0;
            fin_valid <= 1'b0;
            fin_error <= 1'b0;
        end else begin
            pay_valid <= f_valid & f_index[2];
            pay_start <= at_block4 & hdr_done_next & ~hdr_bad_next;
            pay_count <= f_count;
            fin_valid <= f_valid & f_last;
            fin_error <= f_error;
        end
    end

    b2c_clock_gate u_pay_gate (
        .clk         (lane_clk),
        .enable      ((f_valid & f_index[2]) | ~lane_rst_n),
        .test_enable (test_mode),
        .gated_clk   (pay_clk)
    );

    always @(posedge pay_clk) begin
        if (!lane_rst_n) begin
            pay_data <= 64'd0;
        end else begin
            pay_data <= f_data;
        end
    end

    // Frame result
    // A frame shorter than its header says is truncated. Foreign frames are
    // exempt, because their width and PRB count mean nothing.
    wire [4:0]  width = (hdr_width == 4'd0) ? 5'd16 : {1'b0, hdr_width};
    wire [5:0]  prb_length = {width, 1'b0} + {1'b0, width} + 6'd1;
    wire [13:0] payload_length = hdr_num_prb * prb_length;
    wire [15:0] needed_length = {2'd0, payload_length} + (hdr_vlan ? 16'd40 : 16'd36);
    wire        frame_short = frame_length < needed_length;
    wire        frame_fail = fin_error | (crc != CRC_RESIDUE) | ~hdr_done | (~hdr_bad & frame_short);

    reg count_frame;
    reg count_fcs_error;
    reg count_foreign;

    always @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            end_valid <= 1'b0;
            end_ok <= 1'b0;
            count_frame <= 1'b0;
            count_fcs_error <= 1'b0;
            count_foreign <= 1'b0;
        end else begin
            end_valid <= fin_valid & (frame_fail | ~hdr_bad);
            end_ok <= ~frame_fail;
            count_frame <= fin_valid & ~frame_fail & ~hdr_bad;
            count_fcs_error <= fin_valid & frame_fail;
            count_foreign <= fin_valid & ~frame_fail & hdr_bad;
        end
    end

    // Counters
    reg [31:0] frames;
    reg [31:0] fcs_errors;
    reg [31:0] foreign_frames;
    reg [31:0] dropped_prbs;

    always @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            frames <= 32'd0;
            fcs_errors <= 32'd0;
            foreign_frames <= 32'd0;
            dropped_prbs <= 32'd0;
        end else begin
            frames <= frames + {31'd0, count_frame & ~&frames};
            fcs_errors <= fcs_errors + {31'd0, count_fcs_error & ~&fcs_errors};
            foreign_frames <= foreign_frames + {31'd0, count_foreign & ~&foreign_frames};
            dropped_prbs <= dropped_prbs + {31'd0, prb_drop & ~&dropped_prbs};
        end
    end

    // Register bus
    // Every lane register is read-only, so a write to one is refused. The
    // address comes from the ring domain, so the read registers load only with
    // the request, which follows the request synchronizer.
    wire        reg_known = (reg_addr[11:4] == 8'd0) & (reg_addr[1:0] == 2'd0);
    wire [31:0] reg_value = (reg_addr[3:2] == 2'd0) ? frames
                          : (reg_addr[3:2] == 2'd1) ? fcs_errors
                          : (reg_addr[3:2] == 2'd2) ? foreign_frames
                          : dropped_prbs;

    always @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
            reg_status <= 2'd0;
        end else begin
            reg_ack <= reg_req;
            if (reg_req) begin
                reg_rdata <= (reg_known & ~reg_write) ? reg_value : 32'd0;
                reg_status <= ~reg_known ? 2'd3 : (reg_write ? 2'd1 : 2'd0);
            end
        end
    end

endmodule
