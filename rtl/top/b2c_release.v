// Release: timed read of the eight deskew memories into the release register
//
// Each announced symbol is walked at REL_PACE half cycles a subcarrier, starting
// RELEASE_LEAD cycles after its announcement so that group 0's rows go first,
// and every even subcarrier reads one word from all eight lanes. The vector of
// subcarrier k reaches the release register six cycles after its schedule
// event. Symbols that are not uplink are walked silently, which empties their
// words without sending or counting. The rows of group g + 1 are asked for as
// the first vector of group g enters the release register, and rows fill the
// cycles without a vector.
module b2c_release (
    input              clk,
    input              rst_n,
    input              test_mode,
    input              symbol_start,
    input              symbol_soon,
    input      [3:0]   symbol_index,
    input              symbol_uplink,
    input              symbol_first,
    input      [4:0]   rel_pace,
    output reg         request_valid,
    output reg         request_send,
    output reg [7:0]   request_address,
    output reg [3:0]   release_symbol,
    output reg [10:0]  release_word,
    output reg [7:0]   release_offset,
    output reg [7:0]   release_offset_next,
    input      [511:0] lane_word,
    input      [7:0]   lane_present,
    output reg         row_request,
    output reg [4:0]   row_group,
    output reg         row_new_slot,
    output             vector_soon,
    input              row_valid,
    input      [7:0]   row_word,
    input              row_unit,
    input              row_bank,
    input      [511:0] row_complement,
    output reg         release_valid,
    output reg         release_kind,
    output reg [15:0]  release_tag,
    output reg [255:0] release_data
);

    // The eight row fetches of group 0 fit between the announcement and the first vector
    localparam [3:0]  RELEASE_LEAD = 4'd8;
    localparam [10:0] LAST_WORD    = 11'd1637;
    localparam [7:0]  SLOT_WORDS   = 8'd148;
    localparam [7:0]  SYMBOL_WORDS = 8'd102;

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
    wire       walk_soon   = walk_active & (walk_wait == 4'd1) & ~symbol_start & ~symbol_soon;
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
    // A read is asked for one cycle ahead of its schedule event, so that the
    // lanes, which decide a word in the cycle after it arrives, see the read in
    // the same cycle as a word that arrived with the event. The read data waits
    // in the lane's read register until the vector leaves. An announcement in
    // the next cycle cancels the event, so it holds back the read as well.
    //
    // The release point is the next word to be read. Its memory word moves on by
    // one with every read, across symbols and slots alike, because a slot's
    // 22,932 words continue the count. Within a symbol the memory word less the
    // word number is a fixed offset, which the lanes add to an incoming word.
    reg  [7:0] point_address;
    reg  [7:0] slot_base;
    wire       read_event   = walk_soon & ~walk_subcarrier[0];
    wire       symbol_done  = (release_word == LAST_WORD);
    wire       slot_done    = symbol_done & (release_symbol == 4'd13);
    wire [7:0] symbol_base  = {4'd0, symbol_index} * SYMBOL_WORDS + slot_base;
    wire [7:0] next_address = point_address + 8'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_send <= 1'b0;
            release_symbol <= 4'd0;
            release_word <= 11'd0;
            release_offset <= 8'd0;
            release_offset_next <= SYMBOL_WORDS;
            point_address <= 8'd0;
            slot_base <= 8'd0;
        end else begin
            request_valid <= read_event;
            if (symbol_start) begin
                release_symbol <= symbol_index;
                release_word <= 11'd0;
                release_offset <= symbol_base;
                release_offset_next <= symbol_base + SYMBOL_WORDS;
                point_address <= symbol_base;
            end else if (read_event) begin
                request_send <= walk_send;
                point_address <= next_address;
                if (symbol_done) begin
                    release_symbol <= slot_done ? 4'd0 : release_symbol + 4'd1;
                    release_word <= 11'd0;
                    release_offset <= next_address;
                    release_offset_next <= next_address + SYMBOL_WORDS;
                end else begin
                    release_word <= release_word + 11'd1;
                end
                if (slot_done) begin
                    slot_base <= slot_base + SLOT_WORDS;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (read_event) begin
            request_address <= point_address;
        end
    end

    // Vector events on their way to the release register
    reg [5:1]  vector_delay;
    reg [15:0] vector_tag;
    reg        vector_odd;
    reg        vector_rows;
    reg [4:0]  vector_next_group;

    wire vector_event = walk_event & walk_send;

    always @(posedge clk) begin
        if (!rst_n) begin
            vector_delay <= 5'd0;
        end else begin
            vector_delay <= {vector_delay[4:1], vector_event};
        end
    end

    always @(posedge clk) begin
        if (vector_event) begin
            vector_tag <= {walk_symbol, walk_subcarrier};
            vector_odd <= walk_subcarrier[0];
            vector_rows <= (walk_column == 8'd0) & (walk_group != 5'd22);
            vector_next_group <= walk_group + 5'd1;
        end
    end

    // A fetch reaches the release register three cycles later
    assign vector_soon = vector_delay[3];

    // Row requests: group 0 at the symbol's announcement, group g + 1 with the first vector of group g
    always @(posedge clk) begin
        if (!rst_n) begin
            row_request <= 1'b0;
            row_group <= 5'd0;
            row_new_slot <= 1'b0;
        end else begin
            row_request <= (symbol_start & symbol_uplink) | (vector_delay[5] & vector_rows);
            if (symbol_start) begin
                row_group <= 5'd0;
                row_new_slot <= symbol_first;
            end else if (vector_delay[5]) begin
                row_group <= vector_next_group;
                row_new_slot <= 1'b0;
            end
        end
    end

    // Release register
    //
    // A lane's read register keeps its word until the next read, so the odd
    // subcarrier is taken from it at its own release time. Lanes whose word was
    // not present send zeros.
    wire [255:0] lane_sample;

    genvar beam;
    generate
        for (beam = 0; beam < 8; beam = beam + 1) begin : gen_beam
            wire [31:0] even = lane_word[64 * beam +: 32];
            wire [31:0] odd  = lane_word[64 * beam + 32 +: 32];

            assign lane_sample[32 * beam +: 32] = lane_present[beam] ? (vector_odd ? odd : even) : 32'd0;
        end
    endgenerate

    // Unit row: 32,767 + 0j for the antenna's own beam
    wire [255:0] unit_row = {224'd0, 32'h7FFF_0000} << {row_word[2:0], 5'd0};
    wire [255:0] bank_row = row_bank ? row_complement[511:256] : row_complement[255:0];
    wire [255:0] row_data = row_unit ? unit_row : ~bank_row;
    wire         release_clk;

    b2c_clock_gate u_release_gate (
        .clk         (clk),
        .enable      (vector_delay[5] | row_valid),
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
        if (vector_delay[5]) begin
            release_kind <= 1'b0;
            release_tag <= vector_tag;
            release_data <= lane_sample;
        end else begin
            release_kind <= 1'b1;
            release_tag <= {8'd0, row_word};
            release_data <= row_data;
        end
    end

endmodule
