// Deskew of one lane: window check, word state, release reads and lane counters
//
// A word from the slice is written when its position lies in the window ahead
// of the release point and its memory word is not present. We keep no pending
// bit per word. A frame's words are consecutive memory words, so the run it has
// taken is a range, trimmed from below as the release passes and made present
// in one step when the frame passes. A release read takes the memory port
// first, and a beat that meets it waits a cycle in the hold register.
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
    input             request_send,
    input      [7:0]  request_address,
    input      [3:0]  release_symbol,
    input      [10:0] release_word,
    input      [7:0]  release_offset,
    input      [7:0]  release_offset_next,
    output     [63:0] read_word,
    output reg        read_present,
    input      [1:0]  count_select,
    output     [31:0] count_value
);

    // Boundary registers
    reg        in_valid;
    reg        in_end;
    reg        in_fcs_ok;
    reg [15:0] in_tag;
    reg [63:0] in_data;
    wire       in_clk;

    b2c_clock_gate u_in_gate (
        .clk         (clk),
        .enable      (beam_valid),
        .test_enable (test_mode),
        .gated_clk   (in_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_end <= 1'b0;
            in_fcs_ok <= 1'b0;
        end else begin
            in_valid <= beam_valid & ~beam_end;
            in_end <= beam_end;
            in_fcs_ok <= beam_fcs_ok;
        end
    end

    always @(posedge in_clk) begin
        in_tag <= beam_tag;
        in_data <= beam_data;
    end

    // Release point, local copies
    //
    // The symbol, word and offsets describe the next position to be released,
    // so a read cycle already sees the window after its own read.
    reg        local_read;
    reg        local_send;
    reg [7:0]  local_address;
    reg [3:0]  local_symbol;
    reg [10:0] local_word;
    reg [7:0]  local_offset;
    reg [7:0]  local_offset_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            local_read <= 1'b0;
            local_send <= 1'b0;
        end else begin
            local_read <= request_valid;
            local_send <= request_send;
        end
    end

    always @(posedge clk) begin
        local_address <= request_address;
        local_symbol <= release_symbol;
        local_word <= release_word;
        local_offset <= release_offset;
        local_offset_next <= release_offset_next;
    end

    // Beat arbitration: the release read first, then the held beat, then the new one
    //
    // A beat that arrives while the read holds the port and the hold register is
    // full is lost. An end marker is never lost. It replaces a held word, which
    // counts as dropped, or, behind a held end, it belongs to a frame without
    // words and only its FCS result counts.
    reg        hold_valid;
    reg        hold_end;
    reg        hold_fcs_ok;
    reg [15:0] hold_tag;
    reg [7:0]  hold_address;
    reg [63:0] hold_complement;
    wire       hold_clk;

    wire in_beat       = in_valid | in_end;
    wire hold_beat     = hold_valid | hold_end;
    wire take_hold     = ~local_read & hold_beat;
    wire take_beat     = ~local_read & (hold_beat | in_beat);
    wire overflow      = local_read & hold_beat & in_beat;
    wire lost_word     = overflow & in_valid;
    wire replaced_word = overflow & in_end & hold_valid;
    wire merged_end    = overflow & in_end & hold_end;
    wire park          = in_beat & (local_read ? ~hold_beat : hold_beat) | replaced_word;

    b2c_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (park & in_valid),
        .test_enable (test_mode),
        .gated_clk   (hold_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            hold_end <= 1'b0;
            hold_fcs_ok <= 1'b0;
        end else if (park) begin
            hold_valid <= in_valid;
            hold_end <= in_end;
            hold_fcs_ok <= in_fcs_ok;
        end else if (take_hold) begin
            hold_valid <= 1'b0;
            hold_end <= 1'b0;
        end
    end

    always @(posedge hold_clk) begin
        hold_tag <= in_tag;
        hold_address <= in_address;
        hold_complement <= ~in_data;
    end

    wire        beat_word   = hold_beat ? hold_valid : in_valid;
    wire        beat_end    = hold_beat ? hold_end : in_end;
    wire        beat_fcs_ok = hold_beat ? hold_fcs_ok : in_fcs_ok;
    wire [15:0] beat_tag    = hold_beat ? hold_tag : in_tag;
    wire [63:0] beat_data   = hold_beat ? ~hold_complement : in_data;
    wire        word_step   = take_beat & beat_word;
    wire        end_step    = take_beat & beat_end;

    // Window and memory word
    //
    // Only the release symbol and the one after it can lie in the 512 positions
    // ahead of the release point, so the window is two word comparisons. The
    // memory word adds the word number to an offset that stays fixed across a
    // symbol, and the symbol after symbol 13 is symbol 0 of the next slot. A
    // position's memory word never changes, so a parked beat keeps the one
    // found on arrival, while its window is checked again when it is taken.
    wire [3:0]  symbol_after = (local_symbol == 4'd13) ? 4'd0 : local_symbol + 4'd1;
    wire [3:0]  beat_symbol  = beat_tag[15:12];
    wire [10:0] beat_number  = beat_tag[11:1];
    wire        odd_unused   = beat_tag[0];
    wire [11:0] word_diff    = {1'b0, beat_number} - {1'b0, local_word};
    wire        same_symbol  = (beat_symbol == local_symbol);
    wire        after_symbol = (beat_symbol == symbol_after);

    // A word of the release symbol lies 0 to 255 words ahead, and one of the next symbol has a number at least 1,383 below
    wire ahead_same  = ~word_diff[11] & (word_diff[10:8] == 3'd0) & (beat_number <= 11'd1637);
    wire ahead_after = word_diff[11] & (word_diff <= 12'd2713);
    wire in_window   = same_symbol & ahead_same | after_symbol & ahead_after;
    wire at_release  = same_symbol & (word_diff == 12'd0);

    wire [7:0] address_same  = local_offset + in_tag[8:1];
    wire [7:0] address_after = local_offset_next + in_tag[8:1];
    wire [7:0] in_address    = (in_tag[15:12] == local_symbol) ? address_same : address_after;
    wire [7:0] beat_address  = hold_beat ? hold_address : in_address;
    wire [7:0] port_address  = local_read ? local_address : beat_address;

    // Present bits, 16 groups of 16
    //
    // Each group has its own clock gate, and a bit takes only a shared set line
    // and a shared clear line for its place in the group. A read clears its bit.
    // A passing frame sets its range: the group of its first word through the
    // set lines, the groups it fills through a flag per group, and the group of
    // its last word in the next cycle without a read. A read in a flagged group
    // turns the flag back into bits. Reads, commits and that second step never
    // share a cycle, because the next commit needs a word of the next frame,
    // which comes no earlier than the second step.
    wire [255:0] present;
    reg  [15:0]  group_full;
    reg          finish_high;
    reg          run_open;
    reg          run_any;
    reg          run_broken;
    reg [7:0]    run_low;
    reg [7:0]    run_high;

    wire commit      = end_step & beat_fcs_ok & run_any;
    wire finish_step = finish_high & ~local_read;

    wire [3:0]  low_group   = run_low[7:4];
    wire [3:0]  high_group  = run_high[7:4];
    wire        range_wraps = (run_low > run_high);
    wire        same_group  = (low_group == high_group);
    wire [15:0] from_low    = 16'hFFFF << run_low[3:0];
    wire [15:0] to_high     = 16'hFFFF >> (4'd15 - run_high[3:0]);
    wire [15:0] above_low   = 16'hFFFE << low_group;
    wire [15:0] below_high  = ~(16'hFFFF << high_group);
    wire [15:0] interior    = range_wraps ? (above_low | below_high) : (above_low & below_high);
    wire [15:0] read_hit    = {16{local_read}} & (16'd1 << local_address[7:4]);
    wire [15:0] first_mask  = ~same_group ? from_low : (range_wraps ? (from_low | to_high) : (from_low & to_high));
    wire [15:0] clear_line  = {16{~rst_n}} | ({16{local_read}} & (16'd1 << local_address[3:0]));
    wire [15:0] set_line    = commit ? first_mask
                            : (finish_step ? to_high : {16{local_read & group_full[local_address[7:4]]}});
    wire [15:0] group_load  = read_hit | ({16{commit}} & (16'd1 << low_group))
                            | ({16{finish_step}} & (16'd1 << high_group)) | {16{~rst_n}};

    always @(posedge clk) begin
        if (!rst_n) begin
            group_full <= 16'd0;
            finish_high <= 1'b0;
        end else begin
            group_full <= ~read_hit & (group_full | ({16{commit}} & interior));
            finish_high <= (commit & ~same_group) | (finish_high & local_read);
        end
    end

    genvar group;
    generate
        for (group = 0; group < 16; group = group + 1) begin : gen_group
            reg [15:0] bits;
            wire       gated_clk;

            b2c_clock_gate u_gate (
                .clk         (clk),
                .enable      (group_load[group]),
                .test_enable (test_mode),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                bits <= ~clear_line & (bits | set_line);
            end

            assign present[16 * group +: 16] = bits;
        end
    endgenerate

    wire [3:0] port_group   = port_address[7:4];
    wire       high_pending = finish_high & (port_group == high_group) & (port_address[3:0] <= run_high[3:0]);
    wire       word_present = present[port_address] | group_full[port_group] | high_pending;

    // Word decision and the frame's run
    //
    // The run starts at the frame's first accepted word and grows by one memory
    // word a beat, and refused words inside it are already present. Once a word of
    // an open run is dropped, the rest of the frame is dropped too, because a
    // gap in the range can't be told apart from written words when it passes.
    // A word lost to an overflow needs no mark of its own, because the word
    // after it no longer follows the run and ends it.

    // A word at the release point continues the run only if the whole run has
    // been released, since otherwise it lies 255 words behind the run's last.
    wire run_follows = (beat_address == run_high + 8'd1) & ~(at_release & run_any);
    wire word_drop   = run_broken | ~in_window | (run_open & ~run_follows);
    wire accept      = word_step & ~word_drop & ~word_present;
    wire refuse      = word_step & ~word_drop & word_present;
    wire drop        = word_step & word_drop;
    wire run_grow    = word_step & ~word_drop & (run_open | ~word_present);
    wire open_after  = run_open | run_grow;
    wire trim        = local_read & run_any & (local_address == run_low);

    always @(posedge clk) begin
        if (!rst_n) begin
            run_open <= 1'b0;
            run_any <= 1'b0;
            run_broken <= 1'b0;
        end else begin
            if (end_step) begin
                run_open <= 1'b0;
                run_any <= 1'b0;
                run_broken <= 1'b0;
            end else begin
                run_open <= open_after;
                if (run_grow) begin
                    run_any <= 1'b1;
                end else if (trim & (run_low == run_high)) begin
                    run_any <= 1'b0;
                end
                if (drop & run_open) begin
                    run_broken <= 1'b1;
                end
            end
        end
    end

    // The bounds load without waiting for the present bit, because a word that
    // does not grow the run leaves it closed or empty, where they are not used.
    always @(posedge clk) begin
        if (word_step & (~run_open | ~word_drop)) begin
            run_high <= beat_address;
        end
        if (word_step & ~run_any) begin
            run_low <= beat_address;
        end else if (trim) begin
            run_low <= run_low + 8'd1;
        end
    end

    // Memory port registers
    //
    // The memory holds each word complemented, and its request registers keep
    // the complement of their request. The library's flops have only a QN
    // output, so these registers and the read register need no inverters.
    reg        sram_idle;
    reg        sram_reading;
    reg [7:0]  sram_address_complement;
    reg [63:0] sram_wdata;
    wire       wdata_clk;
    wire [63:0] sram_complement;

    wire read_issue = local_read & local_send & word_present;

    b2c_clock_gate u_wdata_gate (
        .clk         (clk),
        .enable      (word_step),
        .test_enable (test_mode),
        .gated_clk   (wdata_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            sram_idle <= 1'b1;
            sram_reading <= 1'b1;
        end else begin
            sram_idle <= ~(read_issue | accept);
            sram_reading <= ~accept;
        end
    end

    always @(posedge clk) begin
        sram_address_complement <= ~port_address;
    end

    always @(posedge wdata_clk) begin
        sram_wdata <= beat_data;
    end

    b2c_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (~sram_idle),
        .write      (~sram_reading),
        .address    (~sram_address_complement),
        .write_data (~sram_wdata),
        .read_data  (sram_complement)
    );

    // Read data register
    //
    // Only present words are read, and the release sends zeros where read_present is 0.
    reg  send_1;
    reg  send_2;
    reg  issue_1;
    reg  issue_2;
    reg  [63:0] read_complement;
    wire read_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            send_1 <= 1'b0;
            send_2 <= 1'b0;
            issue_1 <= 1'b0;
            issue_2 <= 1'b0;
            read_present <= 1'b0;
        end else begin
            send_1 <= local_read & local_send;
            send_2 <= send_1;
            issue_1 <= read_issue;
            issue_2 <= issue_1;
            if (send_2) begin
                read_present <= issue_2;
            end
        end
    end

    b2c_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (issue_2),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_complement <= sram_complement;
    end

    assign read_word = ~read_complement;

    // Lane counters
    //
    // Events are registered first, away from the word decision. Absent samples
    // come only with a read. The other three counters share one adder, because
    // a cycle brings at most one of their events.
    reg        absent_event;
    reg        dropped_event;
    reg        refused_event;
    reg        failed_event;
    reg [31:0] absent_count;
    reg [31:0] dropped_count;
    reg [31:0] refused_count;
    reg [31:0] failed_count;
    wire       absent_clk;
    wire       dropped_clk;
    wire       refused_clk;
    wire       failed_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            absent_event <= 1'b0;
            dropped_event <= 1'b0;
            refused_event <= 1'b0;
            failed_event <= 1'b0;
        end else begin
            absent_event <= local_read & local_send & ~word_present;
            dropped_event <= drop | lost_word | replaced_word;
            refused_event <= refuse;
            failed_event <= (end_step & ~beat_fcs_ok) | (merged_end & ~in_fcs_ok);
        end
    end

    wire [32:0] absent_sum  = {1'b0, absent_count} + 33'd2;
    wire [31:0] absent_next = absent_sum[32] ? 32'hFFFF_FFFF : absent_sum[31:0];

    wire [31:0] shared_count = failed_event ? failed_count : (refused_event ? refused_count : dropped_count);
    wire [32:0] shared_sum   = {1'b0, shared_count} + (failed_event ? 33'd1 : 33'd2);
    wire [31:0] shared_next  = shared_sum[32] ? 32'hFFFF_FFFF : shared_sum[31:0];

    b2c_clock_gate u_absent_gate (
        .clk         (clk),
        .enable      (absent_event | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (absent_clk)
    );

    b2c_clock_gate u_dropped_gate (
        .clk         (clk),
        .enable      (dropped_event | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (dropped_clk)
    );

    b2c_clock_gate u_refused_gate (
        .clk         (clk),
        .enable      (refused_event | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (refused_clk)
    );

    b2c_clock_gate u_failed_gate (
        .clk         (clk),
        .enable      (failed_event | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (failed_clk)
    );

    always @(posedge absent_clk) begin
        if (!rst_n) begin
            absent_count <= 32'd0;
        end else begin
            absent_count <= absent_next;
        end
    end

    always @(posedge dropped_clk) begin
        if (!rst_n) begin
            dropped_count <= 32'd0;
        end else begin
            dropped_count <= shared_next;
        end
    end

    always @(posedge refused_clk) begin
        if (!rst_n) begin
            refused_count <= 32'd0;
        end else begin
            refused_count <= shared_next;
        end
    end

    always @(posedge failed_clk) begin
        if (!rst_n) begin
            failed_count <= 32'd0;
        end else begin
            failed_count <= shared_next;
        end
    end

    // The read register keeps the complement, which the counters' QN outputs give directly
    reg [31:0] count_complement;

    always @(posedge clk) begin
        case (count_select)
            2'd0:    count_complement <= ~absent_count;
            2'd1:    count_complement <= ~dropped_count;
            2'd2:    count_complement <= ~refused_count;
            default: count_complement <= ~failed_count;
        endcase
    end

    assign count_value = ~count_complement;

endmodule
