// Slot timing: slot counter, symbol starts of the release and the slices' slot_start
//
// The slot counter starts at the first registered slot strobe after the reset,
// restarts at each later strobe and wraps by itself after 531,250 cycles. A
// strobe up to 64 cycles after a wrap restarts the count inside the slot that
// the wrap began. The release timeline starts REL_OFFSET cycles into each slot
// and announces every symbol at T(s), with its uplink bit from the slot's
// UL_MASK entry. OUT_START cycles into the slot a pulse goes to all slices.
module b2c_slot_timing (
    input              clk,
    input              rst_n,
    input              slot_strobe,
    input      [15:0]  rel_offset,
    input      [18:0]  out_start,
    input      [4:0]   tdd_period,
    input      [223:0] ul_mask,
    output reg         strobe_level,
    output reg [31:0]  slot_count,
    output reg         symbol_start,
    output             symbol_soon,
    output reg [3:0]   symbol_index,
    output reg         symbol_uplink,
    output reg         symbol_first,
    output     [7:0]   slot_start
);

    localparam [19:0] SLOT_LAST = 20'd531249;

    // Symbol starts: floor(i x 53,125 / 6,144) for the first sample i of symbol s
    function [18:0] symbol_cycle;
        input [3:0] symbol;
        begin
            case (symbol)
                4'd0:    symbol_cycle = 19'd0;
                4'd1:    symbol_cycle = 19'd38460;
                4'd2:    symbol_cycle = 19'd76367;
                4'd3:    symbol_cycle = 19'd114274;
                4'd4:    symbol_cycle = 19'd152180;
                4'd5:    symbol_cycle = 19'd190087;
                4'd6:    symbol_cycle = 19'd227994;
                4'd7:    symbol_cycle = 19'd265901;
                4'd8:    symbol_cycle = 19'd303808;
                4'd9:    symbol_cycle = 19'd341715;
                4'd10:   symbol_cycle = 19'd379622;
                4'd11:   symbol_cycle = 19'd417529;
                4'd12:   symbol_cycle = 19'd455436;
                default: symbol_cycle = 19'd493343;
            endcase
        end
    endfunction

    // Strobe input register
    //
    // The strobe crosses into cpri_clk as a level held for 16 core cycles,
    // more than three CPRI cycles, and the CPRI side takes its rising edge. A
    // level, unlike a toggle, falls quietly at a core reset, so that reset
    // cannot make a strobe on the CPRI side.
    reg       strobe_q;
    reg [3:0] strobe_hold;

    always @(posedge clk) begin
        if (!rst_n) begin
            strobe_q <= 1'b0;
            strobe_hold <= 4'd0;
            strobe_level <= 1'b0;
        end else begin
            strobe_q <= slot_strobe;
            if (slot_strobe) begin
                strobe_hold <= 4'd15;
            end else if (strobe_hold != 4'd0) begin
                strobe_hold <= strobe_hold - 4'd1;
            end
            strobe_level <= slot_strobe | (strobe_hold != 4'd0);
        end
    end

    // Slot counter
    //
    // A strobe inside the window after a wrap is the late strobe of the slot
    // that the wrap began. It restarts the count without a new slot, and the
    // fired flags keep the release timeline and slot_start from going twice.
    localparam [19:0] WINDOW = 20'd64;

    reg [19:0] slot_cycle;
    reg        slot_running;
    reg        wrap_window;
    reg        release_fired;
    reg        out_fired;
    reg [15:0] offset_latch;
    reg [18:0] out_start_latch;
    reg [13:0] slot_mask;
    reg [3:0]  pattern_next;

    wire        slot_wrap    = slot_running & (slot_cycle == SLOT_LAST);
    wire        slot_restart = strobe_q | slot_wrap;
    wire        slot_begin   = slot_wrap | (strobe_q & ~wrap_window);
    wire [4:0]  pattern_step = {1'b0, pattern_next} + 5'd1;
    wire [13:0] pattern_mask [0:15];

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : gen_mask
            assign pattern_mask[entry] = ul_mask[entry * 14 +: 14];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_cycle <= 20'd0;
            slot_running <= 1'b0;
            wrap_window <= 1'b0;
            pattern_next <= 4'd0;
            slot_count <= 32'd0;
        end else begin
            if (slot_restart | ~slot_running) begin
                slot_cycle <= 20'd0;
            end else begin
                slot_cycle <= slot_cycle + 20'd1;
            end
            if (strobe_q) begin
                slot_running <= 1'b1;
                wrap_window <= 1'b0;
            end else if (slot_wrap) begin
                wrap_window <= 1'b1;
            end else if (slot_cycle == WINDOW - 20'd1) begin
                wrap_window <= 1'b0;
            end
            if (slot_begin) begin
                if (pattern_step >= tdd_period) begin
                    pattern_next <= 4'd0;
                end else begin
                    pattern_next <= pattern_step[3:0];
                end
                if (slot_count != 32'hFFFF_FFFF) begin
                    slot_count <= slot_count + 32'd1;
                end
            end
        end
    end

    // The slot's settings are taken at its start, so a write takes effect from the next slot
    always @(posedge clk) begin
        if (slot_begin) begin
            offset_latch <= rel_offset;
            out_start_latch <= out_start;
            slot_mask <= pattern_mask[pattern_next];
        end
    end

    // Release timeline
    reg [18:0] timeline_cycle;
    reg        timeline_on;
    reg [13:0] timeline_mask;
    reg [3:0]  symbol_next;
    reg        first_pending;

    // Neither REL_OFFSET nor OUT_START reaches SLOT_LAST, so of the restarts
    // only a strobe can fall on a matching cycle, and it holds the event back.
    wire        timeline_go = slot_running & ~strobe_q & ~release_fired & (slot_cycle == {4'd0, offset_latch});
    wire [15:0] mask_padded = {2'b00, timeline_mask};
    wire        symbol_hit  = timeline_on & (timeline_cycle == symbol_cycle(symbol_next));
    wire        next_uplink = mask_padded[symbol_next];

    assign symbol_soon = symbol_hit & ~timeline_go;

    always @(posedge clk) begin
        if (!rst_n) begin
            timeline_on <= 1'b0;
            first_pending <= 1'b0;
            symbol_start <= 1'b0;
            release_fired <= 1'b0;
        end else begin
            symbol_start <= symbol_soon;
            if (slot_begin) begin
                release_fired <= 1'b0;
            end else if (timeline_go) begin
                release_fired <= 1'b1;
            end
            if (timeline_go) begin
                timeline_on <= 1'b1;
                first_pending <= 1'b1;
            end else if (symbol_hit) begin
                if (next_uplink) begin
                    first_pending <= 1'b0;
                end
                if (symbol_next == 4'd13) begin
                    timeline_on <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (timeline_go) begin
            timeline_cycle <= 19'd0;
            timeline_mask <= slot_mask;
            symbol_next <= 4'd0;
        end else if (timeline_on) begin
            timeline_cycle <= timeline_cycle + 19'd1;
            if (symbol_hit) begin
                symbol_next <= symbol_next + 4'd1;
            end
        end
        if (symbol_hit & ~timeline_go) begin
            symbol_index <= symbol_next;
            symbol_uplink <= next_uplink;
            symbol_first <= first_pending & next_uplink;
        end
    end

    // Stream start to the slices
    reg       out_go;
    reg [7:0] slice_start;

    wire out_hit = slot_running & ~strobe_q & ~out_fired & (slot_cycle == {1'b0, out_start_latch});

    always @(posedge clk) begin
        if (!rst_n) begin
            out_go <= 1'b0;
            out_fired <= 1'b0;
            slice_start <= 8'd0;
        end else begin
            out_go <= out_hit;
            if (slot_begin) begin
                out_fired <= 1'b0;
            end else if (out_hit) begin
                out_fired <= 1'b1;
            end
            slice_start <= {8{out_go}};
        end
    end

    assign slot_start = slice_start;

endmodule
