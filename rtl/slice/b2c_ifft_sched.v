// Symbol-buffer scheduler of the transform: set states, input writes, passes and port arbitration.
// The input writes each weighted sample into its word as a read-modify-write.
// When a set's input is complete the transform runs pass 1 (two-stage T64 per
// column, 41 cycles per two columns) and the two sub-passes of pass 2 (frames of
// 10 cycles, eight transform reads and writes each). The timing of every
// transform read and write is fixed, and the block order keeps a transform read
// and a transform write in one cycle in different buffers. Input and output
// reads and input writes take the remaining cycles.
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
    output             wr_load_transform,
    output             wr_load_merge,

    // Input merge
    output             merge_load,
    output reg [2:0]   merge_slot,
    output reg [31:0]  merge_sample,
    output     [7:0]   fill_mask,

    // Engine
    output             in_shift,
    output             stage_from_out,
    output             stage_w4096,
    output     [2:0]   stage_factor,
    output     [5:0]   stage_column,
    output             out_shift,
    output     [1:0]   out_source,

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

    localparam [2:0] PHASE_IDLE = 3'd0;
    localparam [2:0] PHASE_PASS1 = 3'd1;
    localparam [2:0] PHASE_SUB1 = 3'd2;
    localparam [2:0] PHASE_SUB2 = 3'd3;
    localparam [2:0] PHASE_WAIT = 3'd4;

    localparam [1:0] KIND_P1_FIRST = 2'd0;
    localparam [1:0] KIND_P1_SECOND = 2'd1;
    localparam [1:0] KIND_SUB1 = 2'd2;
    localparam [1:0] KIND_SUB2 = 2'd3;

    localparam [1:0] SOURCE_NONE = 2'd0;
    localparam [1:0] SOURCE_TRANSFORM = 2'd1;
    localparam [1:0] SOURCE_INPUT = 2'd2;
    localparam [1:0] SOURCE_OUTPUT = 2'd3;

    localparam [11:0] LAST_SUBCARRIER = 12'd3275;
    localparam [11:0] BIN_OFFSET = 12'd2458;
    localparam [3:0]  QUEUE_DEPTH = 4'd8;
    localparam [4:0]  WRITE_SETTLE = 5'd16;
    localparam [4:0]  OUTPUT_PATIENCE = 5'd20;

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

    // Bins outside the carrier in a word of pass 1: k2 = 8 row + slot, k1 = column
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

    wire [3:0]  tag_symbol = wt_tag[15:12];
    wire [11:0] tag_subcarrier = wt_tag[11:0];
    wire        tag_valid = wt_valid & (tag_subcarrier <= LAST_SUBCARRIER);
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
    reg  [9:0]  queue_address [0:7];
    reg  [2:0]  queue_slot [0:7];
    reg  [31:0] queue_sample [0:7];
    reg  [7:0]  queue_last;
    reg  [2:0]  queue_head;
    reg  [2:0]  queue_tail;
    reg  [3:0]  queue_count;

    wire        queue_push = sample_ok & (queue_count != QUEUE_DEPTH);
    wire        queue_pop;
    wire [9:0]  head_address = queue_address[queue_head];

    // Transform control
    reg [2:0] phase;
    reg [2:0] next_phase;
    reg       work_set;
    reg       work_swapped;
    reg [5:0] pair;
    reg [5:0] pair_cycle;
    reg [3:0] frame_cycle;
    reg [6:0] frame_index;
    reg       frame_active;
    reg [4:0] settle;
    reg [1:0] pass_kind;

    // Block order: types A A B B B A repeat, so blocks three apart differ in the buffer bit
    reg  [2:0] order_step;
    reg  [4:0] order_a;
    reg  [4:0] order_b;
    reg  [5:0] fill_id;
    reg  [6:0] fill_count;

    wire       order_type = (order_step == 3'd2) | (order_step == 3'd3) | (order_step == 3'd4);
    wire [4:0] order_count = order_type ? order_b : order_a;
    wire       order_high = (pass_kind != KIND_P1_FIRST) & ~work_swapped;
    wire [5:0] order_id = order_high ? {order_type, order_count} :
                                       {order_count[4:2], order_type, order_count[1:0]};

    // Events of the next edge: transform read and the group that follows it five cycles later
    reg        ev_in_shift;
    reg        ev_token;
    reg        ev_flush;
    reg        ev_from_out;
    reg [1:0]  ev_kind;
    reg [2:0]  ev_group;
    reg        ev_fill;
    reg [5:0]  ev_fill_id;

    reg        next_in_shift;
    reg        next_token;
    reg        next_flush;
    reg        next_from_out;
    reg [1:0]  next_kind;
    reg [2:0]  next_group;
    reg        next_fill;
    reg        next_fill_start;
    reg [5:0]  next_fill_id;

    // Fills run by windows of eight words, while blocks are left
    wire fill_window = (next_group == 3'd0) ? (fill_count != 7'd64) : ev_fill;

    always @(*) begin
        next_in_shift = 1'b0;
        next_token = 1'b0;
        next_flush = 1'b0;
        next_from_out = 1'b0;
        next_kind = pass_kind;
        next_group = 3'd0;
        next_fill = 1'b0;
        next_fill_start = 1'b0;
        next_fill_id = fill_id;
        if (phase == PHASE_PASS1) begin
            next_group = pair_cycle[2:0];
            if (pair == 6'd0) begin
                next_in_shift = 1'b1;
                next_fill = fill_window;
            end else if (pair == 6'd33) begin
                next_token = 1'b1;
                next_flush = 1'b1;
            end else if (pair_cycle < 6'd16) begin
                next_in_shift = 1'b1;
                next_token = 1'b1;
                next_kind = KIND_P1_FIRST;
                next_fill = fill_window;
            end else if (pair_cycle < 6'd32) begin
                next_token = 1'b1;
                next_from_out = 1'b1;
                next_kind = KIND_P1_SECOND;
            end
        end else if ((phase == PHASE_SUB1 || phase == PHASE_SUB2) && frame_active && frame_cycle < 4'd8) begin
            next_group = frame_cycle[2:0];
            next_in_shift = frame_index <= 7'd64;
            next_token = 1'b1;
            next_flush = frame_index == 7'd65;
            next_fill = fill_window;
        end
        if (next_fill && next_group == 3'd0) begin
            next_fill_start = 1'b1;
            next_fill_id = order_id;
        end
    end

    // Transform read address of the next edge
    reg [2:0] fill_row;
    reg [5:0] fill_column;

    always @(*) begin
        case (pass_kind)
            KIND_P1_FIRST: begin
                fill_row = next_group;
                fill_column = next_fill_id;
            end
            KIND_SUB1: begin
                fill_row = next_fill_id[5:3];
                fill_column = {next_group, next_fill_id[2:0]};
            end
            default: begin
                fill_row = next_fill_id[5:3];
                fill_column = {next_fill_id[2:0], next_group};
            end
        endcase
    end

    wire [9:0] fill_address = word_address(work_set, work_swapped, fill_row, fill_column);

    // Events five cycles on: input corner turn and radix-8 stage
    reg        d_in_shift [1:4];
    reg        d_token [1:4];
    reg        d_flush [1:4];
    reg        d_from_out [1:4];
    reg [1:0]  d_kind [1:4];
    reg [2:0]  d_group [1:4];
    reg        d_fill [1:4];
    reg [5:0]  d_fill_id [1:4];

    integer stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            ev_in_shift <= 1'b0;
            ev_token <= 1'b0;
            ev_flush <= 1'b0;
            ev_from_out <= 1'b0;
            ev_kind <= 2'd0;
            ev_group <= 3'd0;
            ev_fill <= 1'b0;
            ev_fill_id <= 6'd0;
            for (stage = 1; stage <= 4; stage = stage + 1) begin
                d_in_shift[stage] <= 1'b0;
                d_token[stage] <= 1'b0;
                d_flush[stage] <= 1'b0;
                d_from_out[stage] <= 1'b0;
                d_kind[stage] <= 2'd0;
                d_group[stage] <= 3'd0;
                d_fill[stage] <= 1'b0;
                d_fill_id[stage] <= 6'd0;
            end
        end else begin
            ev_in_shift <= next_in_shift;
            ev_token <= next_token;
            ev_flush <= next_flush;
            ev_from_out <= next_from_out;
            ev_kind <= next_kind;
            ev_group <= next_group;
            ev_fill <= next_fill;
            ev_fill_id <= next_fill_id;
            d_in_shift[1] <= ev_in_shift;
            d_token[1] <= ev_token;
            d_flush[1] <= ev_flush;
            d_from_out[1] <= ev_from_out;
            d_kind[1] <= ev_kind;
            d_group[1] <= ev_group;
            d_fill[1] <= ev_fill;
            d_fill_id[1] <= ev_fill_id;
            for (stage = 2; stage <= 4; stage = stage + 1) begin
                d_in_shift[stage] <= d_in_shift[stage - 1];
                d_token[stage] <= d_token[stage - 1];
                d_flush[stage] <= d_flush[stage - 1];
                d_from_out[stage] <= d_from_out[stage - 1];
                d_kind[stage] <= d_kind[stage - 1];
                d_group[stage] <= d_group[stage - 1];
                d_fill[stage] <= d_fill[stage - 1];
                d_fill_id[stage] <= d_fill_id[stage - 1];
            end
        end
    end

    // Blocks held by the input corner turn
    reg       in_current_valid;
    reg [5:0] in_current_id;
    reg       in_drain_valid;
    reg [5:0] in_drain_id;

    wire       in_window_start = d_in_shift[4] & (d_group[4] == 3'd0);
    wire       in_drained_valid = in_window_start ? in_current_valid : in_drain_valid;
    wire [5:0] in_drained_id = in_window_start ? in_current_id : in_drain_id;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_current_valid <= 1'b0;
            in_current_id <= 6'd0;
            in_drain_valid <= 1'b0;
            in_drain_id <= 6'd0;
        end else if (in_window_start) begin
            in_current_valid <= d_fill[4];
            in_current_id <= d_fill_id[4];
            in_drain_valid <= in_current_valid;
            in_drain_id <= in_current_id;
        end
    end

    assign in_shift = d_in_shift[4];
    assign fill_mask = (d_kind[4] == KIND_P1_FIRST) ? carrier_mask(d_group[4], d_fill_id[4]) : 8'hff;

    // Groups in the pipeline to the output corner turn
    reg        tk_token [0:7];
    reg        tk_valid [0:7];
    reg [1:0]  tk_kind [0:7];
    reg [2:0]  tk_group [0:7];
    reg [5:0]  tk_id [0:7];

    // Output corner turn: it shifts 4, 7 or 8 cycles after the group enters the radix-8 stage
    reg        tap_token;
    reg        tap_valid;
    reg [1:0]  tap_kind;
    reg [2:0]  tap_group;
    reg [5:0]  tap_id;

    always @(*) begin
        case (pass_kind)
            KIND_SUB2: begin
                tap_token = tk_token[3];
                tap_valid = tk_valid[3];
                tap_kind = tk_kind[3];
                tap_group = tk_group[3];
                tap_id = tk_id[3];
            end
            KIND_SUB1: begin
                tap_token = tk_token[6];
                tap_valid = tk_valid[6];
                tap_kind = tk_kind[6];
                tap_group = tk_group[6];
                tap_id = tk_id[6];
            end
            default: begin
                tap_token = tk_token[7];
                tap_valid = tk_valid[7];
                tap_kind = tk_kind[7];
                tap_group = tk_group[7];
                tap_id = tk_id[7];
            end
        endcase
    end

    reg       out_current_valid;
    reg [1:0] out_current_kind;
    reg [5:0] out_current_id;
    reg       out_drain_valid;
    reg [1:0] out_drain_kind;
    reg [5:0] out_drain_id;

    wire       out_window_start = tap_token & (tap_group == 3'd0);
    wire       out_drained_valid = out_window_start ? out_current_valid : out_drain_valid;
    wire [1:0] out_drained_kind = out_window_start ? out_current_kind : out_drain_kind;
    wire [5:0] out_drained_id = out_window_start ? out_current_id : out_drain_id;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_current_valid <= 1'b0;
            out_current_kind <= 2'd0;
            out_current_id <= 6'd0;
            out_drain_valid <= 1'b0;
            out_drain_kind <= 2'd0;
            out_drain_id <= 6'd0;
        end else if (out_window_start) begin
            out_current_valid <= tap_valid;
            out_current_kind <= tap_kind;
            out_current_id <= tap_id;
            out_drain_valid <= out_current_valid;
            out_drain_kind <= out_current_kind;
            out_drain_id <= out_current_id;
        end
    end

    assign out_shift = tap_token;
    assign out_source = (pass_kind == KIND_SUB2) ? 2'd2 :
                        (pass_kind == KIND_SUB1) ? 2'd0 : 2'd1;

    // Group entering the radix-8 stage
    wire       stage_valid = d_token[4] & ~d_flush[4] & (d_from_out[4] ? out_drained_valid : in_drained_valid);
    wire [5:0] stage_id = d_from_out[4] ? out_drained_id : in_drained_id;

    assign stage_from_out = d_from_out[4];
    assign stage_w4096 = d_kind[4] == KIND_P1_SECOND;
    assign stage_factor = (d_kind[4] == KIND_SUB1) ? stage_id[2:0] : d_group[4];
    assign stage_column = stage_id;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (stage = 0; stage <= 7; stage = stage + 1) begin
                tk_token[stage] <= 1'b0;
                tk_valid[stage] <= 1'b0;
                tk_kind[stage] <= 2'd0;
                tk_group[stage] <= 3'd0;
                tk_id[stage] <= 6'd0;
            end
        end else begin
            tk_token[0] <= d_token[4];
            tk_valid[0] <= stage_valid;
            tk_kind[0] <= d_kind[4];
            tk_group[0] <= d_group[4];
            tk_id[0] <= stage_id;
            for (stage = 1; stage <= 7; stage = stage + 1) begin
                tk_token[stage] <= tk_token[stage - 1];
                tk_valid[stage] <= tk_valid[stage - 1];
                tk_kind[stage] <= tk_kind[stage - 1];
                tk_group[stage] <= tk_group[stage - 1];
                tk_id[stage] <= tk_id[stage - 1];
            end
        end
    end

    // Transform write of the next edge
    wire transform_write = tap_token & out_drained_valid & (out_drained_kind != KIND_P1_FIRST);

    reg [2:0] drain_row;
    reg [5:0] drain_column;
    wire [2:0] rotated_group = tap_group + 3'd3;

    always @(*) begin
        case (out_drained_kind)
            KIND_SUB1: begin
                drain_row = out_drained_id[5:3];
                drain_column = {tap_group, out_drained_id[2:0]};
            end
            KIND_SUB2: begin
                drain_row = out_drained_id[5:3];
                drain_column = {out_drained_id[2:0], rotated_group};
            end
            default: begin
                drain_row = tap_group;
                drain_column = out_drained_id;
            end
        endcase
    end

    wire [9:0] drain_address = word_address(work_set, work_swapped, drain_row, drain_column);

    // Transform writes in the next cycles, from the events already issued. In
    // pass 1 only the output shifts of the first and the fourth window of a pair
    // drain second-stage results; in pass 2 every output shift may write.
    wire       next_write = next_token & ((phase != PHASE_PASS1) | (pair_cycle < 6'd8)
                                          | ((pair_cycle >= 6'd24) & (pair_cycle < 6'd32)));
    reg [11:0] write_history;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_history <= 12'd0;
        end else begin
            write_history <= {write_history[10:0], next_write};
        end
    end

    // A write at edge N + d comes from the event at N + d - 5 - L
    reg [4:0] write_soon;

    always @(*) begin
        case (pass_kind)
            KIND_SUB2: write_soon = write_history[7:3];
            KIND_SUB1: write_soon = write_history[10:6];
            default: write_soon = write_history[11:7];
        endcase
    end

    // Input reads, merge and writes
    reg        in_flight;
    reg [9:0]  flight_address;
    reg        flight_last;
    reg        merge_valid;
    reg [9:0]  merge_address;
    reg        merge_last;

    reg [1:0]  read_source [0:3];
    reg [1:0]  data_source;

    wire merge_arrives = data_source == SOURCE_INPUT;
    wire merge_free_soon;

    wire input_write = merge_valid & ~transform_write
                       & ~(next_fill & (fill_address[9:8] == merge_address[9:8]));
    wire write_now = transform_write | input_write;
    wire [9:0] write_address = transform_write ? drain_address : merge_address;

    assign merge_free_soon = ~merge_valid | input_write | (write_soon != 5'b11111);

    wire input_read = ~next_fill & (queue_count != 4'd0) & ~in_flight & merge_free_soon
                      & ~(write_now & (write_address[9:8] == head_address[9:8]));

    reg  out_pending;
    reg  [4:0] out_wait;
    wire output_read = ~next_fill & ~input_read & out_rd_req & ~out_pending
                       & ~(write_now & (write_address[9:8] == out_rd_addr[9:8]));

    assign queue_pop = input_read;
    assign wr_load_transform = transform_write;
    assign wr_load_merge = input_write;
    assign merge_load = merge_arrives;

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
            rd_en <= next_fill | input_read | output_read;
            if (next_fill) begin
                rd_addr <= fill_address;
                read_source[0] <= SOURCE_TRANSFORM;
            end else if (input_read) begin
                rd_addr <= head_address;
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
            wr_en <= write_now;
            if (write_now) begin
                wr_addr <= write_address;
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

    always @(posedge clk) begin
        if (!rst_n) begin
            in_flight <= 1'b0;
            flight_address <= 10'd0;
            flight_last <= 1'b0;
            merge_valid <= 1'b0;
            merge_address <= 10'd0;
            merge_last <= 1'b0;
            merge_slot <= 3'd0;
            merge_sample <= 32'd0;
        end else begin
            if (input_read) begin
                in_flight <= 1'b1;
                flight_address <= head_address;
                flight_last <= queue_last[queue_head];
            end else if (merge_arrives) begin
                in_flight <= 1'b0;
            end
            if (merge_arrives) begin
                merge_valid <= 1'b1;
                merge_address <= flight_address;
                merge_last <= flight_last;
            end else if (input_write) begin
                merge_valid <= 1'b0;
            end
            if (input_read) begin
                merge_slot <= queue_slot[queue_head];
                merge_sample <= queue_sample[queue_head];
            end
        end
    end

    // Output patience: a long wait in pass 2 leaves the next frame to the ports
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
    integer entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                queue_address[entry] <= 10'd0;
                queue_slot[entry] <= 3'd0;
                queue_sample[entry] <= 32'd0;
            end
            queue_last <= 8'd0;
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (queue_push) begin
                queue_address[queue_tail] <= sample_address;
                queue_slot[queue_tail] <= sample_bin[8:6];
                queue_sample[queue_tail] <= wt_sample;
                queue_last[queue_tail] <= sample_last;
                queue_tail <= queue_tail + 3'd1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 3'd1;
            end
            queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
        end
    end

    // Set states and the start of a symbol
    wire transform_start = (phase == PHASE_IDLE)
                           & ((state[0] == STATE_TRANSFORM) | (state[1] == STATE_TRANSFORM));
    wire transform_pick = (state[last_set] == STATE_TRANSFORM) & (state[~last_set] != STATE_TRANSFORM) ?
                          last_set : ~last_set;
    wire transform_end;
    wire closed_set = merge_address[9];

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
            if (input_write && merge_last && state[closed_set] == STATE_INPUT && closing[closed_set]) begin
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

    // Transform phases
    always @(*) begin
        next_phase = phase;
        case (phase)
            PHASE_IDLE: begin
                if (transform_start) begin
                    next_phase = PHASE_PASS1;
                end
            end
            PHASE_PASS1: begin
                if (pair == 6'd33 && pair_cycle == 6'd7) begin
                    next_phase = PHASE_WAIT;
                end
            end
            PHASE_SUB1, PHASE_SUB2: begin
                if (frame_active && frame_index == 7'd65 && frame_cycle == 4'd9) begin
                    next_phase = PHASE_WAIT;
                end
            end
            default: begin
                if (settle == WRITE_SETTLE) begin
                    if (pass_kind == KIND_SUB2) begin
                        next_phase = PHASE_IDLE;
                    end else if (pass_kind == KIND_SUB1) begin
                        next_phase = PHASE_SUB2;
                    end else begin
                        next_phase = PHASE_SUB1;
                    end
                end
            end
        endcase
    end

    assign transform_end = (phase == PHASE_WAIT) & (settle == WRITE_SETTLE) & (pass_kind == KIND_SUB2);

    wire bubble = (queue_count >= 4'd2) | (out_rd_req & ~out_pending & (out_wait >= OUTPUT_PATIENCE));

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            work_set <= 1'b0;
            work_swapped <= 1'b0;
            pass_kind <= KIND_P1_FIRST;
            pair <= 6'd0;
            pair_cycle <= 6'd0;
            frame_cycle <= 4'd0;
            frame_index <= 7'd0;
            frame_active <= 1'b0;
            settle <= 5'd0;
            order_step <= 3'd0;
            order_a <= 5'd0;
            order_b <= 5'd0;
            fill_id <= 6'd0;
            fill_count <= 7'd0;
        end else begin
            phase <= next_phase;
            if (phase == PHASE_IDLE && transform_start) begin
                work_set <= transform_pick;
                work_swapped <= swapped[transform_pick];
                pass_kind <= KIND_P1_FIRST;
                pair <= 6'd0;
                pair_cycle <= 6'd8;
            end

            // Pass 1 counters
            // A pair may start late, which only moves the next pair's reads away
            // from this pair's last writes; we use that to serve the input queue
            if (phase == PHASE_PASS1) begin
                if (pair_cycle == 6'd40 && bubble) begin
                    pair_cycle <= 6'd40;
                end else if ((pair == 6'd0 && pair_cycle == 6'd15) || pair_cycle == 6'd40) begin
                    pair <= pair + 6'd1;
                    pair_cycle <= 6'd0;
                end else begin
                    pair_cycle <= pair_cycle + 6'd1;
                end
            end

            // Pass 2 frames
            if (phase == PHASE_SUB1 || phase == PHASE_SUB2) begin
                if (frame_cycle == 4'd9) begin
                    frame_cycle <= 4'd0;
                    frame_active <= ~bubble;
                    if (frame_active) begin
                        frame_index <= frame_index + 7'd1;
                    end
                end else begin
                    frame_cycle <= frame_cycle + 4'd1;
                end
            end

            // Settling of the last writes, then the next pass
            if (phase == PHASE_WAIT) begin
                settle <= settle + 5'd1;
            end else begin
                settle <= 5'd0;
            end
            if (phase == PHASE_WAIT && settle == WRITE_SETTLE) begin
                frame_cycle <= 4'd0;
                frame_index <= 7'd0;
                frame_active <= 1'b1;
                if (pass_kind == KIND_P1_FIRST) begin
                    pass_kind <= KIND_SUB1;
                end else if (pass_kind == KIND_SUB1) begin
                    pass_kind <= KIND_SUB2;
                end
            end

            // Block order
            if (next_phase != phase) begin
                order_step <= 3'd0;
                order_a <= 5'd0;
                order_b <= 5'd0;
                fill_count <= 7'd0;
            end else if (next_fill_start) begin
                fill_id <= order_id;
                fill_count <= fill_count + 7'd1;
                order_step <= (order_step == 3'd5) ? 3'd0 : order_step + 3'd1;
                if (order_type) begin
                    order_b <= order_b + 5'd1;
                end else begin
                    order_a <= order_a + 5'd1;
                end
            end
        end
    end

    // Work left for the gated clock
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= (next_phase != PHASE_IDLE) | (phase != PHASE_IDLE)
                    | (state[0] == STATE_TRANSFORM) | (state[1] == STATE_TRANSFORM)
                    | queue_push | (queue_count > {3'd0, queue_pop})
                    | in_flight | input_read | merge_valid | merge_arrives
                    | rd_en | (read_source[0] != SOURCE_NONE) | (read_source[1] != SOURCE_NONE)
                    | (read_source[2] != SOURCE_NONE) | (read_source[3] != SOURCE_NONE)
                    | (data_source != SOURCE_NONE) | out_pending | output_read | out_rd_valid | wr_en;
        end
    end

endmodule
