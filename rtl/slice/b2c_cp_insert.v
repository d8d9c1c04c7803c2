// Output stream of a slot: each symbol's cyclic prefix and its 4,096 time samples.
// At slot_start we step through symbols 0 to 13, after the previous slot's
// stream has ended, or at once while the CPRI side discards. A symbol whose
// transform has finished is read one word per eight samples through the
// transform's scheduler (the prefix words twice) and sent sample by sample;
// any other symbol is sent as one zero-symbol entry. The stream stops on
// eg_flush and starts again at the next slot_start.
module b2c_cp_insert (
    input              clk,
    input              rst_n,
    input              slot_start,
    input              cpri_discard,

    // Egress FIFO
    output             eg_wr_valid,
    input              eg_wr_ready,
    output reg [34:0]  eg_wr_data,
    input              eg_flush,

    // Core register STARVED
    output reg         starved,

    // Set states of the transform
    input      [3:0]   set_state,
    input      [7:0]   set_symbol,
    input      [1:0]   set_swapped,
    input      [1:0]   set_gen,

    // Reads through the transform's scheduler
    output reg         rd_req,
    output reg [9:0]   rd_addr,
    input              rd_grant,
    input              rd_valid,
    input      [255:0] rd_data,

    output reg         scheduler_need
);

    localparam [1:0] STATE_INPUT = 2'd1;
    localparam [1:0] STATE_TRANSFORM = 2'd2;
    localparam [1:0] STATE_DONE = 2'd3;

    localparam [2:0] STEP_IDLE = 3'd0;
    localparam [2:0] STEP_DECIDE = 3'd1;
    localparam [2:0] STEP_FETCH = 3'd2;
    localparam [2:0] STEP_WAIT = 3'd3;
    localparam [2:0] STEP_SEND = 3'd4;
    localparam [2:0] STEP_ZERO = 3'd5;

    localparam [3:0]  LAST_SYMBOL = 4'd13;
    localparam [11:0] LONG_PREFIX_START = 12'd3744;
    localparam [11:0] PREFIX_START = 12'd3808;

    // T(s), the core cycle of the first sample of symbol s after the slot start
    function [18:0] symbol_start;
        input [3:0] index;
        begin
            case (index)
                4'd0: symbol_start = 19'd0;
                4'd1: symbol_start = 19'd38460;
                4'd2: symbol_start = 19'd76367;
                4'd3: symbol_start = 19'd114274;
                4'd4: symbol_start = 19'd152180;
                4'd5: symbol_start = 19'd190087;
                4'd6: symbol_start = 19'd227994;
                4'd7: symbol_start = 19'd265901;
                4'd8: symbol_start = 19'd303808;
                4'd9: symbol_start = 19'd341715;
                4'd10: symbol_start = 19'd379622;
                4'd11: symbol_start = 19'd417529;
                4'd12: symbol_start = 19'd455436;
                default: symbol_start = 19'd493343;
            endcase
        end
    endfunction

    // A finished symbol older than this many cycles belongs to an earlier slot
    localparam [16:0] AGE_LIMIT = 17'd65536;

    // Finished sets: age since the transform ended, and whether we used them
    reg [1:0]  seen_state [0:1];
    reg [1:0]  seen_gen;
    reg [16:0] age [0:1];
    reg [1:0]  consumed;

    reg  [2:0] step;
    reg  [3:0] symbol;
    reg        set_pick;
    reg        set_map;
    reg        in_body;
    reg [11:0] sample_index;
    reg [2:0]  lane;
    reg        first_entry;
    reg        entry_valid;
    reg [255:0] word;

    wire [1:0] match;
    wire [1:0] ready_set;
    wire [1:0] begun_set;
    wire [1:0] unsent_set;

    genvar set;
    generate
        for (set = 0; set < 2; set = set + 1) begin : gen_set
            wire [1:0] state = set_state[2 * set + 1:2 * set];
            assign match[set] = (set_symbol[4 * set + 3:4 * set] == symbol) & ~consumed[set];
            assign ready_set[set] = match[set] & (state == STATE_DONE) & (age[set] < AGE_LIMIT);
            assign begun_set[set] = match[set] & ((state == STATE_INPUT) | (state == STATE_TRANSFORM));
            assign unsent_set[set] = (set_symbol[4 * set + 3:4 * set] > symbol)
                                     | ((step == STEP_DECIDE) & (set_symbol[4 * set + 3:4 * set] == symbol));
        end
    endgenerate

    wire symbol_ready = |ready_set;
    wire symbol_begun = |begun_set;
    wire ready_pick = ~ready_set[0];

    // Port address of the word of samples sample_index to sample_index + 7
    wire [9:0] word_address = set_map ? {set_pick, sample_index[11:3]} :
                                        {set_pick, sample_index[5:3], sample_index[8:6], sample_index[11:9]};

    wire [2:0] next_lane = lane + 3'd1;
    wire push = entry_valid & eg_wr_ready;
    assign eg_wr_valid = push;

    // Cycles since the slot start. After a zero symbol the FIFO would take the
    // next symbol at once, so no symbol is decided before its own start time.
    reg [18:0] slot_cycle;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_cycle <= 19'd0;
        end else if (slot_start) begin
            slot_cycle <= 19'd1;
        end else if (slot_cycle != 19'h7ffff) begin
            slot_cycle <= slot_cycle + 19'd1;
        end
    end

    wire symbol_due = slot_cycle >= symbol_start(symbol);

    wire last_word = in_body & (sample_index[11:3] == 9'd511);

    // A slot_start that comes while the previous slot is still streaming waits
    // for its end. The stream leads the CPRI side only by the FIFO, so cutting
    // it at the pulse would lose the previous slot's last samples. While the
    // CPRI side discards, those samples are dropped anyway, and waiting would
    // make the new stream late too, so we cut the running stream at once.
    // A read granted as we cut returns while the new stream is still before
    // its first wait, so it is ignored. The scheduler grants no other read
    // until that one has returned.
    reg  restart_pending;
    wire idle = step == STEP_IDLE;
    wire cut = slot_start & cpri_discard & ~idle;
    wire restart = ~eg_flush & ((idle & (slot_start | restart_pending)) | cut);

    always @(posedge clk) begin
        if (!rst_n) begin
            restart_pending <= 1'b0;
        end else if (eg_flush | restart) begin
            restart_pending <= 1'b0;
        end else if (slot_start) begin
            restart_pending <= 1'b1;
        end
    end

    integer index;

    always @(posedge clk) begin
        if (!rst_n) begin
            seen_state[0] <= 2'd0;
            seen_state[1] <= 2'd0;
            seen_gen <= 2'd0;
            age[0] <= 17'd0;
            age[1] <= 17'd0;
            consumed <= 2'b00;
        end else begin
            for (index = 0; index < 2; index = index + 1) begin
                seen_state[index] <= set_state[2 * index +: 2];
                if (set_state[2 * index +: 2] == STATE_DONE && seen_state[index] != STATE_DONE) begin
                    age[index] <= 17'd0;
                end else if (age[index] != AGE_LIMIT) begin
                    age[index] <= age[index] + 17'd1;
                end
            end
            seen_gen <= set_gen;
            if (step == STEP_DECIDE && symbol_due && !eg_flush && !restart) begin
                consumed <= consumed | match;
            end
            // A cut stream leaves its sets as if it had sent every symbol
            if (cut && !eg_flush) begin
                consumed <= consumed | unsent_set;
            end
            if (seen_gen[0] != set_gen[0]) begin
                consumed[0] <= 1'b0;
            end
            if (seen_gen[1] != set_gen[1]) begin
                consumed[1] <= 1'b0;
            end
        end
    end

    // Stream
    always @(posedge clk) begin
        if (!rst_n) begin
            step <= STEP_IDLE;
            symbol <= 4'd0;
            set_pick <= 1'b0;
            set_map <= 1'b0;
            in_body <= 1'b0;
            sample_index <= 12'd0;
            lane <= 3'd0;
            first_entry <= 1'b0;
            entry_valid <= 1'b0;
            eg_wr_data <= 35'd0;
            starved <= 1'b0;
            rd_req <= 1'b0;
            rd_addr <= 10'd0;
            word <= 256'd0;
        end else begin
            starved <= 1'b0;
            if (eg_flush) begin
                step <= STEP_IDLE;
                entry_valid <= 1'b0;
                rd_req <= 1'b0;
            end else if (restart) begin
                step <= STEP_DECIDE;
                symbol <= 4'd0;
                first_entry <= 1'b1;
                entry_valid <= 1'b0;
                rd_req <= 1'b0;
            end else begin
                case (step)
                    STEP_DECIDE: begin
                        if (!symbol_due) begin
                            step <= STEP_DECIDE;
                        end else if (symbol_ready) begin
                            set_pick <= ready_pick;
                            set_map <= set_swapped[ready_pick];
                            in_body <= 1'b0;
                            sample_index <= (symbol == 4'd0) ? LONG_PREFIX_START : PREFIX_START;
                            step <= STEP_FETCH;
                        end else begin
                            starved <= symbol_begun;
                            entry_valid <= 1'b1;
                            eg_wr_data <= {first_entry, 1'b1, symbol == 4'd0, 32'd0};
                            step <= STEP_ZERO;
                        end
                    end
                    STEP_FETCH: begin
                        rd_req <= 1'b1;
                        rd_addr <= word_address;
                        if (rd_req && rd_grant) begin
                            rd_req <= 1'b0;
                            step <= STEP_WAIT;
                        end
                    end
                    STEP_WAIT: begin
                        if (rd_valid) begin
                            word <= rd_data;
                            lane <= 3'd0;
                            entry_valid <= 1'b1;
                            eg_wr_data <= {first_entry, 2'b00, rd_data[31:0]};
                            step <= STEP_SEND;
                        end
                    end
                    STEP_SEND: begin
                        if (push) begin
                            first_entry <= 1'b0;
                            lane <= lane + 3'd1;
                            eg_wr_data <= {3'b000, word[32 * next_lane +: 32]};
                            if (lane == 3'd7) begin
                                entry_valid <= 1'b0;
                                sample_index <= sample_index + 12'd8;
                                if (sample_index == 12'd4088) begin
                                    in_body <= 1'b1;
                                end
                                if (last_word) begin
                                    step <= (symbol == LAST_SYMBOL) ? STEP_IDLE : STEP_DECIDE;
                                    symbol <= symbol + 4'd1;
                                end else begin
                                    step <= STEP_FETCH;
                                end
                            end
                        end
                    end
                    STEP_ZERO: begin
                        if (push) begin
                            first_entry <= 1'b0;
                            entry_valid <= 1'b0;
                            step <= (symbol == LAST_SYMBOL) ? STEP_IDLE : STEP_DECIDE;
                            symbol <= symbol + 4'd1;
                        end
                    end
                    default: begin
                        entry_valid <= 1'b0;
                    end
                endcase
            end
        end
    end

    // The transform's clock must run while we wait for a read
    always @(posedge clk) begin
        if (!rst_n) begin
            scheduler_need <= 1'b0;
        end else begin
            scheduler_need <= (step == STEP_FETCH) | (step == STEP_WAIT) | rd_req;
        end
    end

endmodule
