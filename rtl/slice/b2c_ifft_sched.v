// Symbol-buffer scheduler of the transform: set states, input writes, the transform's runs and port arbitration.
// Each weighted sample is written into its word as a read-modify-write, which
// is pipelined so that a new read may start while earlier ones are in flight.
// When a set's input is complete, the transform makes two runs over it on fixed
// schedules: pass 1 at one word per four cycles and pass 2 (both sub-passes)
// at one word per two. Input and output reads and input writes take the port
// cycles that the run leaves free.
module b2c_ifft_sched (
    input              clk,
    input              rst_n,

    // Weighted samples
    input              wt_valid,
    input      [31:0]  wt_sample,
    input      [15:0]  wt_tag,

    // Port registers
    output reg         rd_en,
    output reg [9:0]   rd_addr,
    output reg         wr_en,
    output reg [9:0]   wr_addr,
    output             write_engine,

    // Input merge
    output reg [2:0]   merge_slot,
    output reg [31:0]  merge_sample,
    output reg [7:0]   merge_keep,

    // Engine
    output reg         in_step,
    output reg         in_restart,
    output reg         in_insert,
    output reg         out_step,
    output reg         out_restart,
    output reg         out_insert,
    output reg         radix_half,
    output reg [3:0]   lane_a_source,
    output reg [3:0]   lane_b_source,
    output reg [11:0]  lane_a_index,
    output reg [11:0]  lane_b_index,
    output reg [7:0]   word_load,
    output reg         word_from_lanes,

    // Output reads
    input              out_rd_req,
    input      [9:0]   out_rd_addr,
    output reg         out_rd_grant,
    output reg         out_rd_valid,

    // Set states
    output     [3:0]   set_state,
    output     [7:0]   set_symbol,
    output     [1:0]   set_swapped,
    output     [1:0]   set_gen,

    output reg         busy
);

    localparam [1:0] STATE_FREE = 2'd0;
    localparam [1:0] STATE_INPUT = 2'd1;
    localparam [1:0] STATE_TRANSFORM = 2'd2;
    localparam [1:0] STATE_DONE = 2'd3;

    localparam [1:0] SOURCE_NONE = 2'd0;
    localparam [1:0] SOURCE_TRANSFORM = 2'd1;
    localparam [1:0] SOURCE_INPUT = 2'd2;
    localparam [1:0] SOURCE_OUTPUT = 2'd3;

    localparam [1:0] RUN_IDLE = 2'd0;
    localparam [1:0] RUN_FIRST = 2'd1;
    localparam [1:0] RUN_SECOND = 2'd2;

    localparam [1:0] FROM_RADIX = 2'd0;
    localparam [1:0] FROM_TURN = 2'd1;
    localparam [1:0] FROM_OUT_CHAIN = 2'd2;
    localparam [1:0] FROM_IN_CHAIN = 2'd3;

    localparam [11:0] LAST_SUBCARRIER = 12'd3275;
    localparam [11:0] BIN_OFFSET = 12'd2458;
    localparam [2:0]  QUEUE_DEPTH = 3'd4;
    localparam [4:0]  OUTPUT_PATIENCE = 5'd20;

    // Last cycle of each run: the last write of the block schedule
    localparam signed [14:0] FIRST_RUN_END = 15'sd4169;
    localparam signed [14:0] SECOND_RUN_END = 15'sd2119;

    // Physical port address of a logical word
    function [9:0] word_address;
        input       set;
        input       swapped;
        input [2:0] row;
        input [5:0] column;
        begin
            if (swapped) begin
                word_address = {set, column[2:0], column[5:3], row};
            end else begin
                word_address = {set, row, column};
            end
        end
    endfunction

    // Slots of an input word that hold carrier bins: k2 = 8 row + slot, k1 = column
    function [7:0] carrier_mask;
        input [2:0] row;
        input [5:0] column;
        integer slot;
        reg [5:0] k2;
        begin
            for (slot = 0; slot < 8; slot = slot + 1) begin
                k2 = {row, slot[2:0]};
                carrier_mask[slot] = !((k2 >= 6'd26 && k2 <= 6'd37)
                                       || (k2 == 6'd25 && column >= 6'd38)
                                       || (k2 == 6'd38 && column <= 6'd25));
            end
        end
    endfunction

    // Read of a run at cycle x: {valid, block, word}. The first run reads 128
    // blocks, one word per four cycles; the second reads 130 blocks, one word
    // per two cycles, and leaves blocks 64 and 65 out so that the twiddle lanes
    // finish the first sub-pass before they start the second.
    function [11:0] read_plan;
        input               pass2;
        input signed [14:0] x;
        reg                 valid;
        reg [7:0]           block;
        reg [2:0]           word;
        begin
            if (pass2) begin
                block = x[11:4];
                word = x[3:1];
                valid = (x >= 0) && !x[0] && (x[14:4] < 11'd130) && (block != 8'd64) && (block != 8'd65);
            end else begin
                block = x[12:5];
                word = x[4:2];
                valid = (x >= 0) && (x[1:0] == 2'd0) && (x[14:5] < 10'd128);
            end
            read_plan = {valid, block, word};
        end
    endfunction

    // Write of a run at cycle x: the same block and word as the read 46 cycles
    // (pass 1, first half), 77 cycles (pass 1, second half) or 41 cycles (pass 2)
    // earlier, to the same address
    function [11:0] write_plan;
        input               pass2;
        input signed [14:0] x;
        reg signed [14:0]   early;
        reg signed [14:0]   late;
        reg [11:0]          plan_early;
        reg [11:0]          plan_late;
        begin
            if (pass2) begin
                write_plan = read_plan(1'b1, x - 15'sd41);
            end else begin
                early = x - 15'sd46;
                late = x - 15'sd77;
                plan_early = read_plan(1'b0, early);
                plan_late = read_plan(1'b0, late);
                if (plan_early[11] && !plan_early[9]) begin
                    write_plan = plan_early;
                end else if (plan_late[11] && plan_late[9]) begin
                    write_plan = plan_late;
                end else begin
                    write_plan = 12'd0;
                end
            end
        end
    endfunction

    // Logical word of a block: pass 1 blocks are columns, the first 64 of
    // pass 2 are (row, q) with words 8i + q, the last 64 (row, m) with words 8m + q
    function [8:0] block_word;
        input       pass2;
        input [7:0] block;
        input [2:0] word;
        reg [5:0]   late_block;
        begin
            late_block = block[5:0] - 6'd2;
            if (!pass2) begin
                block_word = {word, block[5:0]};
            end else if (block < 8'd64) begin
                block_word = {block[5:3], word, block[2:0]};
            end else begin
                block_word = {late_block[5:3], late_block[2:0], word};
            end
        end
    endfunction

    // Set states
    reg [1:0] state [0:1];
    reg [3:0] symbol [0:1];
    reg [1:0] swapped;
    reg [1:0] next_map;
    reg [1:0] gen;
    reg [1:0] closing;

    assign set_state = {state[1], state[0]};
    assign set_symbol = {symbol[1], symbol[0]};
    assign set_swapped = swapped;
    assign set_gen = gen;

    // Input control
    reg       input_active;
    reg       input_set;
    reg [3:0] input_symbol;
    reg       last_set;

    // Weighted samples are registered before they are decoded
    reg         sample_valid;
    reg  [31:0] sample;
    reg  [15:0] tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= wt_valid;
        end
    end

    always @(posedge clk) begin
        sample <= wt_sample;
        tag <= wt_tag;
    end

    wire [3:0]  tag_symbol = tag[15:12];
    wire [11:0] tag_subcarrier = tag[11:0];
    wire        tag_valid = sample_valid & (tag_subcarrier <= LAST_SUBCARRIER);
    wire        tag_first = tag_valid & (tag_subcarrier == 12'd0);
    wire        start_set = ~last_set;
    wire        start_ok = tag_first & (state[start_set] != STATE_TRANSFORM);
    wire        sample_set = tag_first ? start_set : input_set;
    wire        sample_swapped = tag_first ? next_map[start_set] : swapped[input_set];
    wire        sample_ok = start_ok | (tag_valid & ~tag_first & input_active & (tag_symbol == input_symbol));
    wire        sample_last = tag_subcarrier == LAST_SUBCARRIER;
    wire [11:0] sample_bin = tag_subcarrier + BIN_OFFSET;
    wire [9:0]  sample_address = word_address(sample_set, sample_swapped, sample_bin[11:9], sample_bin[5:0]);

    // Input queue
    // An entry stays until its read data is one cycle away, so the entries
    // from queue_head up to queue_issue are the reads in flight and those from
    // queue_issue to queue_tail wait for a read.
    reg  [9:0]  queue_address [0:3];
    reg  [2:0]  queue_slot [0:3];
    reg  [31:0] queue_sample [0:3];
    reg  [7:0]  queue_keep [0:3];
    reg  [3:0]  queue_last;
    reg  [1:0]  queue_head;
    reg  [1:0]  queue_issue;
    reg  [1:0]  queue_tail;
    reg  [2:0]  queue_count;
    reg  [2:0]  queue_waiting;

    wire        queue_push = sample_ok & (queue_count != QUEUE_DEPTH);
    wire        queue_pop;
    wire [9:0]  issue_address = queue_address[queue_issue];

    // Runs
    reg  [1:0]         run;
    reg  signed [14:0] cycle;
    reg                work_set;
    reg                work_swapped;

    wire               second = run == RUN_SECOND;
    wire signed [14:0] next = cycle + 15'sd1;
    wire               running = run != RUN_IDLE;

    // Transform accesses of the next cycle, and the write five cycles later
    wire [11:0] read_next = read_plan(second, next);
    wire [11:0] write_next = write_plan(second, next);
    // Only the valid bit of this plan is needed
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] write_soon = write_plan(second, next + 15'sd5);
    /* verilator lint_on UNUSEDSIGNAL */

    wire        transform_read = running & read_next[11];
    wire        transform_write = running & write_next[11];
    wire        transform_write_soon = running & write_soon[11];

    wire [8:0]  read_word = block_word(second, read_next[10:3], read_next[2:0]);
    wire [8:0]  write_word = block_word(second, write_next[10:3], write_next[2:0]);
    wire [9:0]  read_address = word_address(work_set, work_swapped, read_word[8:6], read_word[5:0]);
    wire [9:0]  write_address = word_address(work_set, work_swapped, write_word[8:6], write_word[5:0]);

    // Corner turn steps: the input turn takes word s at the end of cycle
    // R s + 4, and the output turn takes radix column g at the end of cycle
    // R (g + 7) + 8 + R / 2, for 8 B + 7 steps each
    wire signed [14:0] in_time = next - 15'sd4;
    wire signed [14:0] out_time = next - (second ? 15'sd23 : 15'sd38);

    wire in_step_next = running & (in_time >= 0)
                        & (second ? (!in_time[0] && in_time[14:1] <= 14'd1046)
                                  : (in_time[1:0] == 2'd0 && in_time[14:2] <= 13'd1030));
    wire out_step_next = running & (out_time >= 0)
                         & (second ? (!out_time[0] && out_time[14:1] <= 14'd1046)
                                   : (out_time[1:0] == 2'd0 && out_time[14:2] <= 13'd1030));

    // Radix-8 halves: a column stays on the input turn for R cycles from
    // cycle 5 of its step, half 0 first
    wire [1:0] radix_phase = next[1:0] - 2'd1;
    wire       radix_half_next = second ? radix_phase[0] : radix_phase[1];

    // Products put back in pass 2, at every step of the output turn up to 530
    // and of the input turn from 531 to 1,043: the first two lanes of a delay
    // take the products of the tap three steps before, the other two those of
    // four steps before. Both ranges reach into the unused blocks 64 and 65 or
    // past the last block, and no further.
    wire signed [14:0] out_insert_time = next - 15'sd23;
    wire signed [14:0] in_insert_time = next - 15'sd4;

    wire out_insert_next = second & (out_insert_time >= 0) & !out_insert_time[0]
                           & (out_insert_time[14:1] <= 14'd530);
    wire in_insert_next = second & (in_insert_time >= 0) & !in_insert_time[0]
                          & (in_insert_time[14:1] >= 14'd531) & (in_insert_time[14:1] <= 14'd1043);

    // Lane samples at cycle L. Pass 1: radix outputs of column g from
    // L = 4 g + 36, then words of the output turn from L = 4 g + 67, one pair a
    // cycle. Pass 2: output delay taps of step t at L = 2 t + 24 and 25, then
    // input delay taps of word s at L = 2 s + 5 and 6.
    localparam [2:0] LANES_IDLE = 3'd0;
    localparam [2:0] LANES_RADIX = 3'd1;
    localparam [2:0] LANES_TURN = 3'd2;
    localparam [2:0] LANES_OUT_CHAIN = 3'd3;
    localparam [2:0] LANES_IN_CHAIN = 3'd4;

    // {kind, position within the word or step, time from the first sample}
    function [17:0] lane_plan;
        input               pass2;
        input signed [14:0] x;
        reg signed [14:0]   column_time;
        reg signed [14:0]   turn_time;
        reg signed [14:0]   chain_out_time;
        reg signed [14:0]   chain_in_time;
        begin
            column_time = x - 15'sd36;
            turn_time = x - 15'sd67;
            chain_out_time = x - 15'sd24;
            chain_in_time = x - 15'sd5;
            lane_plan = {LANES_IDLE, 15'd0};
            if (!pass2) begin
                if (column_time >= 0 && column_time[14:11] == 4'd0) begin
                    lane_plan = {LANES_RADIX, column_time};
                end else if (turn_time >= 0 && turn_time[14:11] == 4'd1) begin
                    lane_plan = {LANES_TURN, turn_time};
                end
            end else begin
                if (chain_out_time >= 0 && chain_out_time[14:1] <= 14'd514) begin
                    lane_plan = {LANES_OUT_CHAIN, chain_out_time};
                end else if (chain_in_time >= 0 && chain_in_time[14:4] >= 11'd66 && chain_in_time[14:4] < 11'd130) begin
                    lane_plan = {LANES_IN_CHAIN, chain_in_time};
                end
            end
        end
    endfunction

    // Output words of a radix column in pass 1, lane A odd and lane B even
    function [2:0] radix_output_a;
        input [1:0] position;
        begin
            case (position)
                2'd0: radix_output_a = 3'd1;
                2'd1: radix_output_a = 3'd5;
                2'd2: radix_output_a = 3'd3;
                default: radix_output_a = 3'd7;
            endcase
        end
    endfunction

    function [2:0] radix_output_b;
        input [1:0] position;
        begin
            case (position)
                2'd0: radix_output_b = 3'd0;
                2'd1: radix_output_b = 3'd4;
                2'd2: radix_output_b = 3'd2;
                default: radix_output_b = 3'd6;
            endcase
        end
    endfunction

    // W(q m, 64) as W(64 q m, 4096)
    function [11:0] w64_index;
        input [2:0] q;
        input [2:0] m;
        reg [5:0] product;
        begin
            product = q * m;
            w64_index = {product, 6'd0};
        end
    endfunction

    // Twiddle index of a lane sample: radix outputs W(q m, 64) of column q,
    // output words W(n1 k1, 4096) with n1 = m + 8 r, output delay taps of step t
    // W(q m, 64) with m = (t - k) mod 8 and q the block's, input delay taps of
    // word s W(q m, 64) with q = s mod 8 and m the block's
    function [23:0] lane_index;
        input [2:0]  kind;
        input [10:0] time_from;
        reg [5:0]    k1;
        reg [2:0]    r;
        reg [1:0]    pair;
        reg [5:0]    step;
        reg [5:0]    step_a;
        reg [5:0]    step_b;
        reg [2:0]    late_block;
        reg [11:0]   n1_a;
        reg [11:0]   n1_b;
        begin
            pair = time_from[1:0];
            k1 = time_from[10:5];
            r = time_from[4:2];
            step = time_from[6:1];
            step_a = step - {4'd0, time_from[0], 1'b1};
            step_b = step - {4'd0, time_from[0], 1'b0};
            late_block = step[5:3] - 3'd2;
            n1_a = {6'd0, r, pair, 1'b1};
            n1_b = {6'd0, r, pair, 1'b0};
            case (kind)
                LANES_RADIX: lane_index = {w64_index(time_from[4:2], radix_output_a(pair)),
                                           w64_index(time_from[4:2], radix_output_b(pair))};
                LANES_TURN: lane_index = {n1_a * {6'd0, k1}, n1_b * {6'd0, k1}};
                LANES_OUT_CHAIN: lane_index = {w64_index(step_a[5:3], step_a[2:0]), w64_index(step_b[5:3], step_b[2:0])};
                LANES_IN_CHAIN: lane_index = {w64_index(step[2:0], late_block[2:0]), w64_index(step[2:0], late_block[2:0])};
                default: lane_index = 24'd0;
            endcase
        end
    endfunction

    function [7:0] lane_source;
        input [2:0] kind;
        input [1:0] pair;
        begin
            case (kind)
                LANES_RADIX: lane_source = {FROM_RADIX, 1'b0, pair[0], FROM_RADIX, 1'b0, pair[0]};
                LANES_TURN: lane_source = {FROM_TURN, pair, FROM_TURN, pair};
                LANES_OUT_CHAIN: lane_source = {FROM_OUT_CHAIN, 1'b0, pair[0], FROM_OUT_CHAIN, 1'b0, pair[0]};
                default: lane_source = {FROM_IN_CHAIN, 1'b0, pair[0], FROM_IN_CHAIN, 1'b0, pair[0]};
            endcase
        end
    endfunction

    // Write word: pass 1 takes the products of a lane sample five cycles
    // later; pass 2 takes whole words of the output turn at cycle 2 g + 39
    wire signed [14:0] word_time = next - 15'sd39;

    // Source, index and write slots each take only some fields of the plan
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] lane_now = lane_plan(second, next);
    wire [17:0] lane_ahead = lane_plan(second, next + 15'sd2);
    wire [17:0] lane_done = lane_plan(second, next - 15'sd5);
    wire [11:0] word_plan = read_plan(1'b1, word_time);
    /* verilator lint_on UNUSEDSIGNAL */

    wire [23:0] index_ahead = lane_index(lane_ahead[17:15], lane_ahead[10:0]);
    wire        word_pass2 = second & (word_time >= 0) & !word_time[0] & word_plan[11];

    reg  [7:0]  word_load_next;
    reg         word_from_lanes_next;
    reg  [2:0]  slot_a;
    reg  [2:0]  slot_b;

    always @(*) begin
        word_load_next = 8'd0;
        word_from_lanes_next = 1'b0;
        slot_a = 3'd0;
        slot_b = 3'd0;
        if (running && !second && lane_done[17:15] == LANES_RADIX) begin
            slot_a = radix_output_a(lane_done[1:0]);
            slot_b = radix_output_b(lane_done[1:0]);
            word_load_next = (8'd1 << slot_a) | (8'd1 << slot_b);
            word_from_lanes_next = 1'b1;
        end else if (running && !second && lane_done[17:15] == LANES_TURN) begin
            slot_a = {lane_done[1:0], 1'b1};
            slot_b = {lane_done[1:0], 1'b0};
            word_load_next = (8'd1 << slot_a) | (8'd1 << slot_b);
            word_from_lanes_next = 1'b1;
        end else if (running && word_pass2) begin
            word_load_next = 8'hff;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_step <= 1'b0;
            in_restart <= 1'b0;
            in_insert <= 1'b0;
            out_step <= 1'b0;
            out_restart <= 1'b0;
            out_insert <= 1'b0;
            radix_half <= 1'b0;
            lane_a_source <= 4'd0;
            lane_b_source <= 4'd0;
            lane_a_index <= 12'd0;
            lane_b_index <= 12'd0;
            word_load <= 8'd0;
            word_from_lanes <= 1'b0;
        end else begin
            in_step <= in_step_next;
            in_restart <= running & (next == 15'sd0);
            in_insert <= in_insert_next;
            out_step <= out_step_next;
            out_restart <= running & (next == 15'sd0);
            out_insert <= out_insert_next;
            radix_half <= radix_half_next;
            {lane_a_source, lane_b_source} <= lane_source(lane_now[17:15], lane_now[1:0]);
            {lane_a_index, lane_b_index} <= index_ahead;
            word_load <= word_load_next;
            word_from_lanes <= word_from_lanes_next;
        end
    end

    // Input reads, merges and writes: a read takes a cycle with no transform
    // read and no transform write five cycles later, when its merged word is
    // written. Its port cycle must also miss the write of an earlier input
    // word in the same buffer, which the top would answer with zeros.
    reg        flight_last;
    reg [9:0]  flight_address;
    reg [1:0]  read_source [0:3];
    reg [1:0]  data_source;
    reg        input_write;
    reg        input_write_last;
    reg        input_write_set;

    wire merge_arrives = data_source == SOURCE_INPUT;

    wire input_clash = merge_arrives & (flight_address[9:8] == issue_address[9:8]);
    wire input_read = (queue_waiting != 3'd0) & ~input_clash & ~transform_read & ~transform_write_soon;

    reg  out_pending;
    reg  [4:0] out_wait;
    wire output_ready = out_rd_req & ~out_pending & ~transform_read
                        & ~(merge_arrives & (flight_address[9:8] == out_rd_addr[9:8]));
    wire output_first = output_ready & (out_wait >= OUTPUT_PATIENCE);
    wire input_read_now = input_read & ~output_first;
    wire output_read = output_ready & ~input_read_now;

    assign queue_pop = read_source[3] == SOURCE_INPUT;
    assign write_engine = transform_write;


    always @(posedge clk) begin
        if (!rst_n) begin
            rd_en <= 1'b0;
            rd_addr <= 10'd0;
            wr_en <= 1'b0;
            wr_addr <= 10'd0;
            read_source[0] <= SOURCE_NONE;
            read_source[1] <= SOURCE_NONE;
            read_source[2] <= SOURCE_NONE;
            read_source[3] <= SOURCE_NONE;
            data_source <= SOURCE_NONE;
            out_rd_grant <= 1'b0;
            out_rd_valid <= 1'b0;
            out_pending <= 1'b0;
        end else begin
            rd_en <= transform_read | input_read_now | output_read;
            if (transform_read) begin
                rd_addr <= read_address;
                read_source[0] <= SOURCE_TRANSFORM;
            end else if (input_read_now) begin
                rd_addr <= issue_address;
                read_source[0] <= SOURCE_INPUT;
            end else if (output_read) begin
                rd_addr <= out_rd_addr;
                read_source[0] <= SOURCE_OUTPUT;
            end else begin
                read_source[0] <= SOURCE_NONE;
            end
            read_source[1] <= read_source[0];
            read_source[2] <= read_source[1];
            read_source[3] <= read_source[2];
            data_source <= read_source[3];
            wr_en <= transform_write | merge_arrives;
            if (transform_write) begin
                wr_addr <= write_address;
            end else if (merge_arrives) begin
                wr_addr <= flight_address;
            end
            out_rd_grant <= output_read;
            out_rd_valid <= read_source[3] == SOURCE_OUTPUT;
            if (output_read) begin
                out_pending <= 1'b1;
            end else if (data_source == SOURCE_OUTPUT) begin
                out_pending <= 1'b0;
            end
        end
    end

    // The merged word is written in the cycle after its data arrives
    always @(posedge clk) begin
        if (!rst_n) begin
            flight_address <= 10'd0;
            flight_last <= 1'b0;
            input_write <= 1'b0;
            input_write_last <= 1'b0;
            input_write_set <= 1'b0;
        end else begin
            if (queue_pop) begin
                flight_address <= queue_address[queue_head];
                flight_last <= queue_last[queue_head];
            end
            input_write <= merge_arrives;
            input_write_last <= merge_arrives & flight_last;
            input_write_set <= flight_address[9];
        end
    end

    always @(posedge clk) begin
        if (queue_pop) begin
            merge_slot <= queue_slot[queue_head];
            merge_sample <= queue_sample[queue_head];
            merge_keep <= queue_keep[queue_head];
        end
    end

    // Output patience: after a long wait the output read goes before the input
    always @(posedge clk) begin
        if (!rst_n) begin
            out_wait <= 5'd0;
        end else if (!out_rd_req || output_read) begin
            out_wait <= 5'd0;
        end else if (out_wait != 5'd31) begin
            out_wait <= out_wait + 5'd1;
        end
    end

    // Queue
    always @(posedge clk) begin
        if (queue_push) begin
            queue_address[queue_tail] <= sample_address;
            queue_slot[queue_tail] <= sample_bin[8:6];
            queue_sample[queue_tail] <= sample;
            queue_keep[queue_tail] <= carrier_mask(sample_bin[11:9], sample_bin[5:0]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_last <= 4'd0;
            queue_head <= 2'd0;
            queue_issue <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
            queue_waiting <= 3'd0;
        end else begin
            if (queue_push) begin
                queue_last[queue_tail] <= sample_last;
                queue_tail <= queue_tail + 2'd1;
            end
            if (input_read_now) begin
                queue_issue <= queue_issue + 2'd1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
            queue_waiting <= queue_waiting + {2'd0, queue_push} - {2'd0, input_read_now};
        end
    end

    // Set states and the start of a symbol
    wire transform_start = (run == RUN_IDLE)
                           & ((state[0] == STATE_TRANSFORM) | (state[1] == STATE_TRANSFORM));
    wire transform_pick = (state[last_set] == STATE_TRANSFORM) & (state[~last_set] != STATE_TRANSFORM) ?
                          last_set : ~last_set;
    wire run_end = running & (cycle == (second ? SECOND_RUN_END : FIRST_RUN_END));
    wire transform_end = run_end & second;
    wire closed_set = input_write_set;

    always @(posedge clk) begin
        if (!rst_n) begin
            state[0] <= STATE_FREE;
            state[1] <= STATE_FREE;
            symbol[0] <= 4'd0;
            symbol[1] <= 4'd0;
            swapped <= 2'b00;
            next_map <= 2'b00;
            gen <= 2'b00;
            closing <= 2'b00;
            input_active <= 1'b0;
            input_set <= 1'b0;
            input_symbol <= 4'd0;
            last_set <= 1'b1;
        end else begin
            if (input_write_last && state[closed_set] == STATE_INPUT && closing[closed_set]) begin
                state[closed_set] <= STATE_TRANSFORM;
                closing[closed_set] <= 1'b0;
            end
            if (transform_end) begin
                state[work_set] <= STATE_DONE;
            end
            if (tag_first) begin
                last_set <= start_set;
                input_active <= start_ok & ~sample_last;
                if (start_ok) begin
                    input_set <= start_set;
                    input_symbol <= tag_symbol;
                    state[start_set] <= STATE_INPUT;
                    closing[start_set] <= 1'b0;
                    symbol[start_set] <= tag_symbol;
                    swapped[start_set] <= next_map[start_set];
                    next_map[start_set] <= ~next_map[start_set];
                    gen[start_set] <= ~gen[start_set];
                    if (state[~start_set] == STATE_INPUT && !closing[~start_set]) begin
                        state[~start_set] <= STATE_FREE;
                    end
                end
            end else if (sample_ok && sample_last) begin
                input_active <= 1'b0;
                closing[input_set] <= queue_push;
            end
        end
    end

    // Runs
    always @(posedge clk) begin
        if (!rst_n) begin
            run <= RUN_IDLE;
            cycle <= -15'sd1;
            work_set <= 1'b0;
            work_swapped <= 1'b0;
        end else begin
            if (transform_start) begin
                run <= RUN_FIRST;
                cycle <= -15'sd1;
                work_set <= transform_pick;
                work_swapped <= swapped[transform_pick];
            end else if (run_end) begin
                run <= second ? RUN_IDLE : RUN_SECOND;
                cycle <= -15'sd1;
            end else if (running) begin
                cycle <= next;
            end
        end
    end

    // Work left for the gated clock
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= running | transform_start | wt_valid | sample_valid
                    | (state[0] == STATE_TRANSFORM) | (state[1] == STATE_TRANSFORM)
                    | queue_push | (queue_count > {2'd0, queue_pop})
                    | input_read_now | merge_arrives | input_write
                    | rd_en | (read_source[0] != SOURCE_NONE) | (read_source[1] != SOURCE_NONE)
                    | (read_source[2] != SOURCE_NONE) | (read_source[3] != SOURCE_NONE)
                    | (data_source != SOURCE_NONE) | out_pending | output_read | out_rd_valid | wr_en;
        end
    end

endmodule
