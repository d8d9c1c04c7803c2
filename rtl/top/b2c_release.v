// Release: timed read of the eight deskew memories into the release register
//
// Each announced symbol is walked at REL_PACE half cycles a subcarrier, starting
// RELEASE_LEAD cycles after its announcement so that group 0's rows go first,
// and every even subcarrier reads one word from all eight lanes. The vector of
// subcarrier k reaches the release register six cycles after its schedule
// event. Symbols that are not uplink are walked silently, which empties their
// words without sending or counting, and rows fill the cycles without a vector.
module b2c_release (
    input              clk,
    input              rst_n,
    input              test_mode,
    input              symbol_start,
    input      [3:0]   symbol_index,
    input              symbol_uplink,
    input              symbol_first,
    input      [4:0]   rel_pace,
    output reg         request_valid,
    output reg [7:0]   request_word,
    output reg         request_send,
    output reg [15:0]  release_position,
    output reg [7:0]   release_base,
    input      [511:0] lane_word,
    output reg         row_request,
    output reg [4:0]   row_group,
    output reg         row_new_slot,
    output             vector_soon,
    input              row_valid,
    input      [15:0]  row_tag,
    input      [255:0] row_data,
    output reg         release_valid,
    output reg         release_kind,
    output reg [15:0]  release_tag,
    output reg [255:0] release_data
);

    // The eight row fetches of group 0 fit between the announcement and the first vector
    localparam [3:0]  RELEASE_LEAD  = 4'd8;
    localparam [15:0] LAST_WORD_POS = 16'd45862;
    localparam [7:0]  SLOT_WORDS    = 8'd148;

    // Subcarrier schedule
    reg        walk_active;
    reg        walk_send;
    reg [3:0]  walk_symbol;
    reg [11:0] walk_subcarrier;
    reg [7:0]  walk_column;
    reg [4:0]  walk_group;
    reg [3:0]  walk_wait;
    reg        walk_half;
    reg [4:0]  walk_pace;

    wire       walk_event  = walk_active & (walk_wait == 4'd0) & ~symbol_start;
    wire [4:0] walk_step   = walk_pace + {4'd0, walk_half};
    wire       walk_last   = (walk_subcarrier == 12'd3275);
    wire       column_last = (walk_column == 8'd143);

    always @(posedge clk) begin
        if (!rst_n) begin
            walk_active <= 1'b0;
            walk_send <= 1'b0;
            walk_symbol <= 4'd0;
            walk_subcarrier <= 12'd0;
            walk_column <= 8'd0;
            walk_group <= 5'd0;
            walk_wait <= 4'd0;
            walk_half <= 1'b0;
            walk_pace <= 5'd23;
        end else if (symbol_start) begin
            walk_active <= 1'b1;
            walk_send <= symbol_uplink;
            walk_symbol <= symbol_index;
            walk_subcarrier <= 12'd0;
            walk_column <= 8'd0;
            walk_group <= 5'd0;
            walk_wait <= RELEASE_LEAD - 4'd1;
            walk_half <= 1'b0;
            walk_pace <= rel_pace;
        end else if (walk_event) begin
            walk_wait <= walk_step[4:1] - 4'd1;
            walk_half <= walk_step[0];
            walk_subcarrier <= walk_subcarrier + 12'd1;
            if (column_last) begin
                walk_column <= 8'd0;
                walk_group <= walk_group + 5'd1;
            end else begin
                walk_column <= walk_column + 8'd1;
            end
            if (walk_last) begin
                walk_active <= 1'b0;
            end
        end else if (walk_active) begin
            walk_wait <= walk_wait - 4'd1;
        end
    end

    // Deskew read requests and the release point
    //
    // A slot holds 22,932 words, which is not a multiple of 256, so the word
    // address moves on by 148 at each slot wrap. Otherwise the last words of
    // symbol 13 and the first of the next symbol 0 would share memory words
    // while both lie inside the window.
    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_word <= 8'd0;
            request_send <= 1'b0;
            release_position <= 16'd0;
            release_base <= 8'd0;
        end else begin
            request_valid <= walk_event & ~walk_subcarrier[0];
            if (symbol_start) begin
                release_position <= {12'd0, symbol_index} * 16'd3276;
            end else if (walk_event & ~walk_subcarrier[0]) begin
                request_word <= release_position[8:1] + release_base;
                request_send <= walk_send;
                if (release_position == LAST_WORD_POS) begin
                    release_position <= 16'd0;
                    release_base <= release_base + SLOT_WORDS;
                end else begin
                    release_position <= release_position + 16'd2;
                end
            end
        end
    end

    // Vector events on their way to the release register
    reg [5:1]  vector_delay;
    reg [15:0] vector_tag;
    reg        vector_odd;
    reg        vector_group_end;
    reg [4:0]  vector_next_group;

    wire vector_event = walk_event & walk_send;

    always @(posedge clk) begin
        if (!rst_n) begin
            vector_delay <= 5'd0;
            vector_tag <= 16'd0;
            vector_odd <= 1'b0;
            vector_group_end <= 1'b0;
            vector_next_group <= 5'd0;
        end else begin
            vector_delay <= {vector_delay[4:1], vector_event};
            if (vector_event) begin
                vector_tag <= {walk_symbol, walk_subcarrier};
                vector_odd <= walk_subcarrier[0];
                vector_group_end <= column_last & ~walk_last;
                vector_next_group <= walk_group + 5'd1;
            end
        end
    end

    assign vector_soon = vector_delay[2];

    // Row requests: group 0 before the symbol's first vector, group g after the last vector of g - 1
    always @(posedge clk) begin
        if (!rst_n) begin
            row_request <= 1'b0;
            row_group <= 5'd0;
            row_new_slot <= 1'b0;
        end else begin
            row_request <= (symbol_start & symbol_uplink) | (vector_delay[1] & vector_group_end);
            if (symbol_start) begin
                row_group <= 5'd0;
                row_new_slot <= symbol_first;
            end else if (vector_delay[1]) begin
                row_group <= vector_next_group;
                row_new_slot <= 1'b0;
            end
        end
    end

    // Release register
    //
    // A lane's read register keeps its word until the next read, so the odd
    // subcarrier is taken from it at its own release time.
    wire [255:0] lane_even;
    wire [255:0] lane_odd;

    genvar beam;
    generate
        for (beam = 0; beam < 8; beam = beam + 1) begin : gen_beam
            assign lane_even[32 * beam +: 32] = lane_word[64 * beam +: 32];
            assign lane_odd[32 * beam +: 32]  = lane_word[64 * beam + 32 +: 32];
        end
    endgenerate

    wire release_load = vector_delay[5] | row_valid | ~rst_n;
    wire release_clk;

    b2c_clock_gate u_release_gate (
        .clk         (clk),
        .enable      (release_load),
        .test_enable (test_mode),
        .gated_clk   (release_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
        end else begin
            release_valid <= vector_delay[5] | row_valid;
        end
    end

    always @(posedge release_clk) begin
        if (!rst_n) begin
            release_kind <= 1'b0;
            release_tag <= 16'd0;
            release_data <= 256'd0;
        end else if (vector_delay[5]) begin
            release_kind <= 1'b0;
            release_tag <= vector_tag;
            release_data <= vector_odd ? lane_odd : lane_even;
        end else begin
            release_kind <= 1'b1;
            release_tag <= row_tag;
            release_data <= row_data;
        end
    end

endmodule
