// Deskew of one lane: window check, word state and release reads
//
// Each word from the slice gets its position p = 3,276 s + k and its memory
// word, and is written only if it lies in the window ahead of the release point
// q and its memory word is not present. A word is pending while its frame is in
// progress, becomes present when the frame passes and is cleared when it fails.
// A release read takes the memory port first, and the write of that cycle waits
// one cycle in the hold register and is then checked against the advanced q.
module b2c_deskew (
    input             clk,
    input             rst_n,
    input             test_mode,
    input             beam_valid,
    input      [63:0] beam_data,
    input      [15:0] beam_tag,
    input             beam_end,
    input             beam_fcs_ok,
    input             request_valid,
    input      [7:0]  request_word,
    input             request_send,
    input      [15:0] release_position,
    input      [7:0]  release_base,
    output reg [63:0] read_word,
    input      [1:0]  count_select,
    output reg [31:0] count_value
);

    // Two's complement of 45,352: a negative p - q lies in the window below this
    localparam [16:0] WRAP_LIMIT      = 17'd85720;
    localparam [15:0] LAST_SYMBOL_POS = 16'd42588;
    localparam [7:0]  SLOT_WORDS      = 8'd148;

    function [31:0] saturating_add;
        input [31:0] value;
        input [1:0]  step;
        reg   [32:0] sum;
        begin
            sum = {1'b0, value} + {31'd0, step};
            if (sum[32]) begin
                saturating_add = 32'hFFFF_FFFF;
            end else begin
                saturating_add = sum[31:0];
            end
        end
    endfunction

    // Boundary registers
    reg        in_valid;
    reg        in_end;
    reg        in_fcs_ok;
    reg [15:0] in_tag;
    reg [63:0] in_data;
    wire       in_clk;

    b2c_clock_gate u_in_gate (
        .clk         (clk),
        .enable      (beam_valid | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (in_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_end <= 1'b0;
            in_fcs_ok <= 1'b0;
        end else begin
            in_valid <= beam_valid;
            in_end <= beam_end;
            in_fcs_ok <= beam_fcs_ok;
        end
    end

    always @(posedge in_clk) begin
        if (!rst_n) begin
            in_tag <= 16'd0;
            in_data <= 64'd0;
        end else begin
            in_tag <= beam_tag;
            in_data <= beam_data;
        end
    end

    // Release request and release point, local copies
    reg        local_read;
    reg        local_send;
    reg [7:0]  local_word;
    reg [15:0] local_position;
    reg [7:0]  local_base;

    always @(posedge clk) begin
        if (!rst_n) begin
            local_read <= 1'b0;
            local_send <= 1'b0;
            local_word <= 8'd0;
            local_position <= 16'd0;
            local_base <= 8'd0;
        end else begin
            local_read <= request_valid;
            local_send <= request_send;
            local_word <= request_word;
            local_position <= release_position;
            local_base <= release_base;
        end
    end

    // Position and memory word
    reg        entry_write;
    reg        entry_end;
    reg        entry_fcs_ok;
    reg        entry_tag_ok;
    reg [15:0] entry_position;
    reg [7:0]  entry_word;
    reg [63:0] entry_data;
    wire       entry_clk;

    wire [15:0] in_position = {12'd0, in_tag[15:12]} * 16'd3276 + {4'd0, in_tag[11:0]};
    wire        in_tag_ok   = (in_tag[15:12] <= 4'd13) & (in_tag[11:0] <= 12'd3275);

    // Symbol 0 words that arrive while the release is in symbol 13 belong to the next slot
    wire next_slot = (in_tag[15:12] == 4'd0) & (local_position >= LAST_SYMBOL_POS);

    // 1,638 words a symbol, modulo 256
    wire [7:0] symbol_words = in_tag[15:12] * 8'd102;
    wire [7:0] in_word      = symbol_words + in_tag[8:1] + local_base + (next_slot ? SLOT_WORDS : 8'd0);

    b2c_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (in_valid | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_write <= 1'b0;
            entry_end <= 1'b0;
            entry_fcs_ok <= 1'b0;
        end else begin
            entry_write <= in_valid;
            entry_end <= in_end;
            entry_fcs_ok <= in_fcs_ok;
        end
    end

    always @(posedge entry_clk) begin
        if (!rst_n) begin
            entry_tag_ok <= 1'b0;
            entry_position <= 16'd0;
            entry_word <= 8'd0;
            entry_data <= 64'd0;
        end else begin
            entry_tag_ok <= in_tag_ok;
            entry_position <= in_position;
            entry_word <= in_word;
            entry_data <= in_data;
        end
    end

    // Port arbitration: the release read first, then the held word, then the new one
    //
    // A read that finds a word still held and a new one arriving drops the new
    // one and counts it as dropped. Reads are at least 16 cycles apart, so this
    // takes 16 or more back-to-back words from the slice.
    reg        held_write;
    reg        held_end;
    reg        held_fcs_ok;
    reg        held_tag_ok;
    reg [15:0] held_position;
    reg [7:0]  held_word;
    reg [63:0] held_data;

    wire entry_beat = entry_write | entry_end;
    wire held_beat  = held_write | held_end;
    wire take_hold  = ~local_read & held_beat;
    wire take_entry = ~local_read & ~held_beat & entry_beat;
    wire to_hold    = entry_beat & (local_read ? ~held_beat : held_beat);
    wire overflow   = local_read & held_beat & entry_beat;

    wire        chosen_write    = take_hold ? held_write : (take_entry & entry_write);
    wire        chosen_end      = take_hold ? held_end : (take_entry & entry_end);
    wire        chosen_fcs_ok   = take_hold ? held_fcs_ok : entry_fcs_ok;
    wire        chosen_tag_ok   = take_hold ? held_tag_ok : entry_tag_ok;
    wire [15:0] chosen_position = take_hold ? held_position : entry_position;
    wire [63:0] chosen_data     = take_hold ? held_data : entry_data;
    wire [7:0]  chosen_word     = take_hold ? held_word : entry_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            held_write <= 1'b0;
            held_end <= 1'b0;
            held_fcs_ok <= 1'b0;
            held_tag_ok <= 1'b0;
            held_position <= 16'd0;
            held_word <= 8'd0;
            held_data <= 64'd0;
        end else if (to_hold) begin
            held_write <= entry_write;
            held_end <= entry_end;
            held_fcs_ok <= entry_fcs_ok;
            held_tag_ok <= entry_tag_ok;
            held_position <= entry_position;
            held_word <= entry_word;
            held_data <= entry_data;
        end else if (take_hold) begin
            held_write <= 1'b0;
            held_end <= 1'b0;
        end
    end

    // Window, present and pending checks
    reg [255:0] pending;
    reg [255:0] present;

    wire [16:0] window_diff  = {1'b0, chosen_position} - {1'b0, local_position};
    wire        window_ahead = ~window_diff[16] & (window_diff[15:9] == 7'd0);
    wire        window_wrap  = window_diff[16] & (window_diff < WRAP_LIMIT);
    wire        in_window    = chosen_tag_ok & (window_ahead | window_wrap);
    wire [7:0]  state_word   = local_read ? local_word : chosen_word;
    wire        word_present = present[state_word];

    wire accept   = chosen_write & in_window & ~word_present;
    wire refuse   = chosen_write & in_window & word_present;
    wire drop     = chosen_write & ~in_window;
    wire end_pass = chosen_end & chosen_fcs_ok;
    wire end_fail = chosen_end & ~chosen_fcs_ok;
    wire absent   = local_read & local_send & ~word_present;

    wire [255:0] clear_mask = local_read ? (256'd1 << local_word) : 256'd0;
    wire [255:0] set_mask   = accept ? (256'd1 << chosen_word) : 256'd0;
    wire [255:0] written    = pending | set_mask;

    wire state_clk;

    b2c_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (local_read | held_beat | entry_beat | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (state_clk)
    );

    always @(posedge state_clk) begin
        if (!rst_n) begin
            pending <= 256'd0;
            present <= 256'd0;
        end else begin
            pending <= ~clear_mask & (chosen_end ? 256'd0 : written);
            present <= ~clear_mask & (present | (end_pass ? written : 256'd0));
        end
    end

    // Memory port registers
    reg        sram_enable;
    reg        sram_write;
    reg [7:0]  sram_address;
    reg [63:0] sram_wdata;
    wire [63:0] sram_rdata;

    always @(posedge clk) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
            sram_address <= 8'd0;
            sram_wdata <= 64'd0;
        end else begin
            sram_enable <= (local_read & local_send) | accept;
            sram_write <= accept;
            sram_address <= state_word;
            if (accept) begin
                sram_wdata <= chosen_data;
            end
        end
    end

    b2c_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_wdata),
        .read_data  (sram_rdata)
    );

    // Read data register: words that are not present go out as zeros
    reg  read_issue;
    reg  read_issue_late;
    reg  read_present;
    reg  read_present_late;
    wire read_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_issue <= 1'b0;
            read_issue_late <= 1'b0;
            read_present <= 1'b0;
            read_present_late <= 1'b0;
        end else begin
            read_issue <= local_read & local_send;
            read_issue_late <= read_issue;
            read_present <= word_present;
            read_present_late <= read_present;
        end
    end

    b2c_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_issue_late | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        if (!rst_n) begin
            read_word <= 64'd0;
        end else if (read_present_late) begin
            read_word <= sram_rdata;
        end else begin
            read_word <= 64'd0;
        end
    end

    // Lane counters
    reg [31:0] absent_count;
    reg [31:0] dropped_count;
    reg [31:0] refused_count;
    reg [31:0] failed_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            absent_count <= 32'd0;
            dropped_count <= 32'd0;
            refused_count <= 32'd0;
            failed_count <= 32'd0;
        end else begin
            if (absent) begin
                absent_count <= saturating_add(absent_count, 2'd2);
            end
            if (drop | (overflow & entry_write)) begin
                dropped_count <= saturating_add(dropped_count, 2'd2);
            end
            if (refuse) begin
                refused_count <= saturating_add(refused_count, 2'd1);
            end
            if (end_fail) begin
                failed_count <= saturating_add(failed_count, 2'd1);
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            count_value <= 32'd0;
        end else begin
            case (count_select)
                2'd0:    count_value <= absent_count;
                2'd1:    count_value <= dropped_count;
                2'd2:    count_value <= refused_count;
                default: count_value <= failed_count;
            endcase
        end
    end

endmodule
