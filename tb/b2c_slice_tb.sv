// Differential testbench of b2c_slice: a device slice against a reference slice with one multiplier
`timescale 1ns/1ps
module b2c_slice_tb #(
    parameter int DEVICE_MULTIPLIERS = 2
);

    import b2c_tb_pkg::*;

    // Sides
    localparam int SIDES     = 2;
    localparam int REFERENCE = 0;
    localparam int DEVICE    = 1;

    // Carrier
    localparam int GROUPS            = 23;
    localparam int GROUP_SUBCARRIERS = 144;
    localparam int TRANSFORM_SIZE    = 4096;

    // Stream timing of the workload case: the reference takes its vectors
    // OUT_START - REL_OFFSET core cycles ahead of slot_start, at REL_PACE 16.
    localparam int OUT_START       = 35120;
    localparam int REFERENCE_LEAD  = 35120 - 1664;
    localparam int REFERENCE_PACE  = 8;
    localparam int CPRI_AFTER_CORE = 300;
    localparam int ROW_LEAD        = 16;
    localparam int ANTENNA         = 5;

    // Checks
    localparam int MIN_NONZERO  = 4000;
    localparam int ERROR_PRINTS = 20;

    // ------------------------------------------------------------------
    // Run settings and bookkeeping
    // ------------------------------------------------------------------

    string       test_name = "";
    int unsigned seed      = 1;
    int          symbols   = 4;
    bit          lane_run  = 1'b0;
    int          pace [SIDES];
    int          lead [SIDES];
    bit          clocks_ready = 1'b0;
    bit          stimulus_on  = 1'b0;
    real         core_period_ns = CORE_PERIOD_NS;
    real         cpri_period_ns = CPRI_PERIOD_NS;
    longint      core_cycle  = 0;
    longint      origin_cycle = 0;
    int          errors = 0;

    function automatic string side_name(int side);
        return (side == REFERENCE) ? "reference" : "device";
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= ERROR_PRINTS) begin
            $display("ERROR %0.3f ns: %s", $realtime, message);
        end
        else if (errors == ERROR_PRINTS + 1) begin
            $display("ERROR further errors not printed");
        end
    endtask

    task automatic info(input string message);
        $display("INFO %0.3f ns: %s", $realtime, message);
    endtask

    function automatic longint slot_start_cycle();
        return origin_cycle + OUT_START;
    endfunction

    function automatic longint first_vector_cycle(int side, int symbol);
        return slot_start_cycle() - longint'(lead[side]) + symbol_core_cycle(symbol);
    endfunction

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    logic [255:0] beams [SYMBOLS][SUBCARRIERS];
    logic [255:0] rows  [SYMBOLS][GROUPS][8];
    int unsigned  random_state;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // Nonzero and below 2^bits in magnitude
    function automatic logic [15:0] random_part(int bits);
        int unsigned draw;
        int          value;
        draw = next_random();
        value = int'(draw[30:0] % ((1 << bits) - 1)) + 1;
        return draw[31] ? 16'(-value) : 16'(value);
    endfunction

    task automatic make_stimulus();
        random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
        if (random_state == 0) begin
            random_state = 1;
        end
        for (int symbol = 0; symbol < symbols; symbol++) begin
            for (int subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++) begin
                for (int beam = 0; beam < 8; beam++) begin
                    beams[symbol][subcarrier][32 * beam +: 32] = {random_part(12), random_part(12)};
                end
            end
            for (int group = 0; group < GROUPS; group++) begin
                for (int antenna = 0; antenna < 8; antenna++) begin
                    for (int beam = 0; beam < 8; beam++) begin
                        rows[symbol][group][antenna][32 * beam +: 32] = {random_part(13), random_part(13)};
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------

    logic core_clk   = 1'b0;
    logic cpri_clk   = 1'b0;
    logic ring_clk   = 1'b0;
    logic lane_clk   = 1'b0;
    logic core_rst_n = 1'b0;
    logic cpri_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic lane_rst_n = 1'b0;
    logic slot_start = 1'b0;
    logic cpri_start = 1'b0;

    logic [63:0] lane_data = DATA_IDLE;
    logic [7:0]  lane_ctrl = CTRL_IDLE;

    wire  [31:0]  cpri_iq    [SIDES];
    wire          cpri_valid [SIDES];

    // The host's ring enters the reference (hop 0) and leaves the device (hop 1)
    logic [7:0] host_ring_data  = 8'h00;
    logic       host_ring_valid = 1'b0;
    wire  [7:0] ring_link_data  [SIDES + 1];
    wire        ring_link_valid [SIDES + 1];

    assign ring_link_data[0] = host_ring_data;
    assign ring_link_valid[0] = host_ring_valid;

    // Beam port traffic
    int beam_words  [SIDES];
    int beam_ends   [SIDES];
    int beam_passed [SIDES];
    int beam_symbol_words [SIDES][16];

    // Symbol-buffer traffic seen at the ports
    int buffer_writes       [SIDES];
    int buffer_reads        [SIDES];
    int early_buffer_writes [SIDES];
    int early_buffer_reads  [SIDES];
    longint last_early_write [SIDES];
    bit stream_started = 1'b0;

    for (genvar side = 0; side < SIDES; side++) begin : g_side
        localparam int MULTIPLIERS = (side == REFERENCE) ? 1 : DEVICE_MULTIPLIERS;

        logic         bcast_valid = 1'b0;
        logic         bcast_kind  = 1'b0;
        logic [15:0]  bcast_tag   = 16'h0;
        logic [255:0] bcast_data  = 256'h0;
        wire          sbuf_rd_en;
        wire  [9:0]   sbuf_rd_addr;
        logic [255:0] sbuf_rd_data = 256'h0;
        wire          sbuf_wr_en;
        wire  [9:0]   sbuf_wr_addr;
        wire  [255:0] sbuf_wr_data;
        wire  [3:0]   scan_out;
        wire          beam_valid;
        wire  [63:0]  beam_data;
        wire  [15:0]  beam_tag;
        wire          beam_end;
        wire          beam_fcs_ok;

        b2c_slice #(
            .WEIGHT_MULTIPLIERS (MULTIPLIERS)
        ) u_slice (
            .lane_clk       (lane_clk),
            .lane_rst_n     (lane_rst_n),
            .lane_data      (lane_data),
            .lane_ctrl      (lane_ctrl),
            .core_clk       (core_clk),
            .core_rst_n     (core_rst_n),
            .bcast_valid    (bcast_valid),
            .bcast_kind     (bcast_kind),
            .bcast_tag      (bcast_tag),
            .bcast_data     (bcast_data),
            .beam_valid     (beam_valid),
            .beam_data      (beam_data),
            .beam_tag       (beam_tag),
            .beam_end       (beam_end),
            .beam_fcs_ok    (beam_fcs_ok),
            .sbuf_rd_en     (sbuf_rd_en),
            .sbuf_rd_addr   (sbuf_rd_addr),
            .sbuf_rd_data   (sbuf_rd_data),
            .sbuf_wr_en     (sbuf_wr_en),
            .sbuf_wr_addr   (sbuf_wr_addr),
            .sbuf_wr_data   (sbuf_wr_data),
            .slot_start     (slot_start),
            .cpri_clk       (cpri_clk),
            .cpri_rst_n     (cpri_rst_n),
            .cpri_start     (cpri_start),
            .cpri_iq        (cpri_iq[side]),
            .cpri_valid     (cpri_valid[side]),
            .ring_clk       (ring_clk),
            .ring_rst_n     (ring_rst_n),
            .ring_in_valid  (ring_link_valid[side]),
            .ring_in_data   (ring_link_data[side]),
            .ring_out_valid (ring_link_valid[side + 1]),
            .ring_out_data  (ring_link_data[side + 1]),
            .scan_clk       (1'b0),
            .scan_en        (1'b0),
            .test_mode      (1'b0),
            .scan_in        (4'h0),
            .scan_out       (scan_out)
        );

        // Symbol buffers
        // Each side starts from its own random contents, so that a word read
        // before the slice wrote it makes the two streams differ.
        logic [255:0] buffer [4][256];
        logic [255:0] read_word [2];
        logic [1:0]   read_valid = 2'b00;

        initial begin : buffer_fill
            int unsigned state;
            state = 32'h9E37_79B9 + 32'(side) * 32'h85EB_CA6B;
            for (int number = 0; number < 4; number++) begin
                for (int word = 0; word < 256; word++) begin
                    for (int lane = 0; lane < 8; lane++) begin
                        state ^= state << 13;
                        state ^= state >> 17;
                        state ^= state << 5;
                        buffer[number][word][32 * lane +: 32] = state;
                    end
                end
            end
        end

        // The top's read register holds its word until the next read returns,
        // and a read beside a write to the same buffer returns zeros.
        always @(posedge core_clk) begin
            read_valid <= {read_valid[0], sbuf_rd_en};
            if (sbuf_rd_en) begin
                if (sbuf_wr_en && sbuf_wr_addr[9:8] == sbuf_rd_addr[9:8]) begin
                    read_word[0] <= 256'h0;
                end
                else begin
                    read_word[0] <= buffer[sbuf_rd_addr[9:8]][sbuf_rd_addr[7:0]];
                end
            end
            if (sbuf_wr_en) begin
                buffer[sbuf_wr_addr[9:8]][sbuf_wr_addr[7:0]] <= sbuf_wr_data;
            end
            if (read_valid[0]) begin
                read_word[1] <= read_word[0];
            end
            if (read_valid[1]) begin
                sbuf_rd_data <= read_word[1];
            end
        end

        always @(negedge core_clk) begin
            if (core_rst_n) begin
                if (sbuf_rd_en && sbuf_wr_en && sbuf_rd_addr[9:8] == sbuf_wr_addr[9:8]) begin
                    fail($sformatf("%s: symbol-buffer read and write to buffer %0d in one cycle", side_name(side),
                                   sbuf_rd_addr[9:8]));
                end
                if (sbuf_wr_en) begin
                    buffer_writes[side]++;
                end
                if (sbuf_rd_en) begin
                    buffer_reads[side]++;
                end
                if (!stream_started) begin
                    if (sbuf_wr_en) begin
                        last_early_write[side] = core_cycle;
                    end
                    early_buffer_writes[side] = buffer_writes[side];
                    early_buffer_reads[side] = buffer_reads[side];
                end
            end
        end

        // Beam port
        always @(negedge core_clk) begin
            if (core_rst_n) begin
                if (beam_valid) begin
                    beam_words[side]++;
                    beam_symbol_words[side][beam_tag[15:12]]++;
                    if (beam_words[side] <= ERROR_PRINTS) begin
                        info($sformatf("%s: beam word, tag %h, data %h", side_name(side), beam_tag, beam_data));
                    end
                end
                if (beam_end) begin
                    beam_ends[side]++;
                    beam_passed[side] += beam_fcs_ok ? 1 : 0;
                end
            end
        end

        // Broadcast
        // Vectors go at the side's pace from the side's first cycle of each
        // symbol. The eight rows of group 0 are queued ROW_LEAD cycles ahead
        // of the symbol, those of group g + 1 with the first vector of group
        // g, and rows take the cycles between vectors.
        initial begin : broadcast
            int          symbol;
            int          subcarrier;
            bit          rows_queued;
            longint      cycle;
            longint      vector_cycle;
            int          row_queue [$];
            int          entry;

            symbol = 0;
            subcarrier = 0;
            rows_queued = 1'b0;
            wait (stimulus_on);
            while (symbol < symbols) begin
                @(negedge core_clk);
                cycle = core_cycle + 1;
                vector_cycle = first_vector_cycle(side, symbol) + longint'(subcarrier) * pace[side];
                bcast_valid = 1'b0;
                if (!rows_queued && cycle >= first_vector_cycle(side, symbol) - ROW_LEAD) begin
                    for (int antenna = 0; antenna < 8; antenna++) begin
                        row_queue.push_back(symbol * 256 + antenna);
                    end
                    rows_queued = 1'b1;
                end
                if (cycle == vector_cycle) begin
                    if (subcarrier % GROUP_SUBCARRIERS == 0) begin
                        if (row_queue.size() != 0) begin
                            fail($sformatf("%s: %0d rows of symbol %0d group %0d still queued at its first vector",
                                           side_name(side), row_queue.size(), symbol,
                                           subcarrier / GROUP_SUBCARRIERS));
                            row_queue.delete();
                        end
                        if (subcarrier / GROUP_SUBCARRIERS < GROUPS - 1) begin
                            for (int antenna = 0; antenna < 8; antenna++) begin
                                row_queue.push_back(symbol * 256 + (subcarrier / GROUP_SUBCARRIERS + 1) * 8 + antenna);
                            end
                        end
                    end
                    bcast_valid = 1'b1;
                    bcast_kind = 1'b0;
                    bcast_tag = {4'(symbol), 12'(subcarrier)};
                    bcast_data = beams[symbol][subcarrier];
                    subcarrier++;
                    if (subcarrier == SUBCARRIERS) begin
                        symbol++;
                        subcarrier = 0;
                        rows_queued = 1'b0;
                    end
                end
                else if (row_queue.size() != 0) begin
                    entry = row_queue.pop_front();
                    bcast_valid = 1'b1;
                    bcast_kind = 1'b1;
                    bcast_tag = {8'h00, 8'(entry % 256)};
                    bcast_data = rows[entry / 256][(entry % 256) / 8][entry % 8];
                end
            end
            @(negedge core_clk);
            bcast_valid = 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    // Edges are placed at absolute times, so the mean period is exact even
    // where a half period is not a multiple of the time precision.
    initial begin : core_clock
        real edge_ns;
        wait (clocks_ready);
        edge_ns = $realtime;
        forever begin
            edge_ns += core_period_ns / 2.0;
            #(edge_ns - $realtime);
            if (!core_clk) begin
                core_cycle++;
            end
            core_clk = ~core_clk;
        end
    end

    initial begin : cpri_clock
        real edge_ns;
        wait (clocks_ready);
        edge_ns = $realtime + 0.37;
        forever begin
            edge_ns += cpri_period_ns / 2.0;
            #(edge_ns - $realtime);
            cpri_clk = ~cpri_clk;
        end
    end

    initial begin : ring_clock
        real edge_ns;
        wait (clocks_ready);
        edge_ns = $realtime + 1.13;
        forever begin
            edge_ns += RING_PERIOD_NS / 2.0;
            #(edge_ns - $realtime);
            ring_clk = ~ring_clk;
        end
    end

    // A held lane clock finishes its high phase and stays low
    bit lane_clock_held = 1'b0;

    initial begin : lane_clock
        real edge_ns;
        wait (clocks_ready);
        edge_ns = $realtime + 0.11;
        forever begin
            edge_ns += LANE_NOMINAL_NS / 2.0;
            #(edge_ns - $realtime);
            if (lane_clk || !lane_clock_held) begin
                lane_clk = ~lane_clk;
            end
        end
    end

    // Inputs change at the falling edge before the rising edge that samples them
    task automatic wait_core_cycle(input longint cycle);
        while (core_cycle < cycle - 1 || core_clk) begin
            @(negedge core_clk);
        end
    endtask

    // ------------------------------------------------------------------
    // Ring host
    // ------------------------------------------------------------------

    logic [63:0] ring_replies [$];
    logic [7:0]  reply_bytes [8];
    int          reply_count = 0;
    logic [7:0]  ring_tag = 8'h00;

    always @(negedge ring_clk) begin
        if (ring_link_valid[SIDES]) begin
            reply_bytes[reply_count] = ring_link_data[SIDES];
            reply_count++;
            if (reply_count == 8) begin
                ring_replies.push_back({reply_bytes[0], reply_bytes[1], reply_bytes[2], reply_bytes[3],
                                        reply_bytes[4], reply_bytes[5], reply_bytes[6], reply_bytes[7]});
                reply_count = 0;
            end
        end
        else if (reply_count != 0) begin
            fail($sformatf("ring packet of %0d bytes at the device's ring_out", reply_count));
            reply_count = 0;
        end
    end

    task automatic ring_access(input int hop, input bit write, input logic [15:0] address,
                               input logic [31:0] wdata, output logic [31:0] rdata);
        logic [7:0]  packet [8];
        logic [63:0] reply;
        int          waited;
        string       access;

        access = $sformatf("%s of %s %h", write ? "write" : "read", side_name(hop), address);
        ring_tag++;
        packet[0] = {4'(hop), 1'b0, 2'b00, write};
        packet[1] = address[15:8];
        packet[2] = address[7:0];
        packet[3] = wdata[31:24];
        packet[4] = wdata[23:16];
        packet[5] = wdata[15:8];
        packet[6] = wdata[7:0];
        packet[7] = ring_tag;
        @(negedge ring_clk);
        for (int i = 0; i < 8; i++) begin
            host_ring_valid = 1'b1;
            host_ring_data = packet[i];
            @(negedge ring_clk);
        end
        host_ring_valid = 1'b0;
        host_ring_data = 8'h00;
        waited = 0;
        while (ring_replies.size() == 0 && waited < 1000) begin
            @(negedge ring_clk);
            waited++;
        end
        rdata = 32'h0;
        if (ring_replies.size() == 0) begin
            fail({access, ": no reply"});
            return;
        end
        reply = ring_replies.pop_front();
        rdata = reply[39:8];
        if (reply[63:56] != {4'h0, 1'b1, 2'(STATUS_OK), write}) begin
            fail($sformatf("%s: first byte %h", access, reply[63:56]));
        end
        if (reply[55:40] != address || reply[7:0] != ring_tag) begin
            fail($sformatf("%s: reply address %h tag %h", access, reply[55:40], reply[7:0]));
        end
    endtask

    task automatic reg_write(input int hop, input logic [15:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        ring_access(hop, 1'b1, address, wdata, rdata);
    endtask

    task automatic check_reg(input int hop, input logic [15:0] address, input logic [31:0] expected,
                             input string name);
        logic [31:0] rdata;
        ring_access(hop, 1'b0, address, 32'h0, rdata);
        info($sformatf("%s %s = %0d", side_name(hop), name, rdata));
        if (rdata != expected) begin
            fail($sformatf("%s %s = %h, expected %h", side_name(hop), name, rdata, expected));
        end
    endtask

    // ------------------------------------------------------------------
    // Lane frames
    // ------------------------------------------------------------------

    localparam int END_TERMINATE = 0;
    localparam int END_ERROR     = 1;
    localparam int END_OPEN      = 2;

    logic [7:0] frame_bytes [$];

    task automatic lane_block(input logic [7:0] ctrl, input logic [63:0] data);
        @(negedge lane_clk);
        lane_ctrl = ctrl;
        lane_data = data;
    endtask

    task automatic lane_idle(input int blocks);
        for (int i = 0; i < blocks; i++) begin
            lane_block(CTRL_IDLE, DATA_IDLE);
        end
    endtask

    // Uplink eCPRI IQ data with BFP, every mantissa of every PRB the same
    task automatic make_frame(input int symbol, input int start_prb, input int prbs, input int width,
                              input int exponent, input int mantissa, input int padding);
        logic [31:0] crc;
        bit          bits [$];
        logic [7:0]  value;

        frame_bytes.delete();

        // Ethernet and eCPRI headers
        repeat (12) frame_bytes.push_back(8'h02);
        frame_bytes.push_back(8'hAE);
        frame_bytes.push_back(8'hFE);
        frame_bytes.push_back(8'h10);
        frame_bytes.push_back(8'h00);
        repeat (6) frame_bytes.push_back(8'h00);

        // U-plane header and section
        frame_bytes.push_back(8'h10);
        frame_bytes.push_back(8'h00);
        frame_bytes.push_back(8'h00);
        frame_bytes.push_back(8'(symbol));
        frame_bytes.push_back(8'h00);
        frame_bytes.push_back({6'd0, 2'(start_prb >> 8)});
        frame_bytes.push_back(8'(start_prb));
        frame_bytes.push_back(8'(prbs));
        frame_bytes.push_back({4'(width), 4'd1});
        frame_bytes.push_back(8'h00);

        // PRBs
        for (int prb = 0; prb < prbs; prb++) begin
            frame_bytes.push_back(8'(exponent));
            bits.delete();
            for (int field = 0; field < 24; field++) begin
                for (int b = width - 1; b >= 0; b--) begin
                    bits.push_back(mantissa[b]);
                end
            end
            for (int i = 0; i < bits.size(); i += 8) begin
                for (int b = 0; b < 8; b++) begin
                    value[7 - b] = bits[i + b];
                end
                frame_bytes.push_back(value);
            end
        end
        repeat (padding) frame_bytes.push_back(8'h00);

        // FCS, least significant byte first
        crc = 32'hFFFF_FFFF;
        foreach (frame_bytes[i]) begin
            crc = crc32_byte(crc, frame_bytes[i]);
        end
        crc = ~crc;
        for (int i = 0; i < 4; i++) begin
            frame_bytes.push_back(crc[8 * i +: 8]);
        end
    endtask

    // The first count bytes of the frame after a start block. An error end or
    // an open frame takes whole data blocks.
    task automatic send_frame(input int count, input int ending);
        logic [63:0] data;
        logic [7:0]  ctrl;
        int          rest;

        lane_block(CTRL_START, DATA_START);
        for (int first = 0; first + 8 <= count; first += 8) begin
            for (int i = 0; i < 8; i++) begin
                data[8 * i +: 8] = frame_bytes[first + i];
            end
            lane_block(8'h00, data);
        end
        rest = count % 8;
        if (ending == END_TERMINATE) begin
            data = DATA_IDLE;
            ctrl = CTRL_IDLE << rest;
            for (int i = 0; i < rest; i++) begin
                data[8 * i +: 8] = frame_bytes[count - rest + i];
            end
            data[8 * rest +: 8] = 8'hFD;
            lane_block(ctrl, data);
        end
        else if (ending == END_ERROR) begin
            lane_block(CTRL_IDLE, DATA_IDLE);
        end
        if (ending != END_TERMINATE && rest != 0) begin
            fail($sformatf("an error end or an open frame after %0d bytes, not whole blocks", count));
        end
    endtask

    task automatic check_lane_counters(input int frames, input int fcs_errors, input string when);
        for (int side = 0; side < SIDES; side++) begin
            check_reg(side, REG_FRAMES, frames, {"FRAMES ", when});
            check_reg(side, REG_FCS_ERR, fcs_errors, {"FCS_ERR ", when});
            check_reg(side, REG_FOREIGN, 0, {"FOREIGN ", when});
            check_reg(side, REG_PRB_DROP, 0, {"PRB_DROP ", when});
        end
    endtask

    // A recovered clock can stop while its lane is held in reset, so that
    // only the two edges of the reset synchronizer's release reach the lane
    // logic in reset.
    task automatic run_lane_reset_stopped_clock();
        make_frame(0, 0, 0, 16, 0, 0, 0);

        // Error end
        send_frame(24, END_ERROR);
        lane_idle(200);
        check_lane_counters(0, 1, "after a frame ended by an idle block");

        // Lane reset in mid-frame with the clock stopped
        send_frame(16, END_OPEN);
        @(posedge lane_clk);
        lane_clock_held = 1'b1;
        #(20.0);
        lane_rst_n = 1'b0;
        #(2.0 * RESET_MIN_NS);
        lane_rst_n = 1'b1;
        lane_ctrl = CTRL_IDLE;
        lane_data = DATA_IDLE;
        #(20.0);
        lane_clock_held = 1'b0;
        info("lane clock restarted after the lane reset");
        lane_idle(400);
        check_lane_counters(0, 0, "after the lane reset, idle blocks only");

        // Error end after the reset
        send_frame(24, END_ERROR);
        lane_idle(200);
        check_lane_counters(0, 1, "after a second frame ended by an idle block");
        for (int side = 0; side < SIDES; side++) begin
            info($sformatf("%s: %0d beam words, %0d frame ends, %0d of them passed", side_name(side),
                           beam_words[side], beam_ends[side], beam_passed[side]));
        end
    endtask

    // A frame without PRBs at width 8 after a truncated one at width 16 whose
    // last PRB left 12 nibbles in the expander
    task automatic run_zero_prb_after_truncated();
        int words_before [SIDES];

        // One whole PRB: 12 samples in 6 words
        make_frame(1, 10, 1, 16, 2, 'h123, 0);
        send_frame(frame_bytes.size(), END_TERMINATE);
        lane_idle(200);
        check_lane_counters(1, 0, "after a frame of one PRB");
        for (int side = 0; side < SIDES; side++) begin
            if (beam_words[side] != 6 || beam_ends[side] != 1 || beam_passed[side] != 1) begin
                fail($sformatf("%s: %0d beam words and %0d ends (%0d passed) for one PRB, 6 words and 1 passing end expected",
                               side_name(side), beam_words[side], beam_ends[side], beam_passed[side]));
            end
        end

        // Truncated after the exponent byte and 6 mantissa bytes
        make_frame(1, 10, 1, 16, 2, 'h123, 0);
        send_frame(32 + 1 + 6, END_TERMINATE);
        lane_idle(200);
        check_lane_counters(1, 1, "after a truncated frame");
        for (int side = 0; side < SIDES; side++) begin
            words_before[side] = beam_words[side];
        end

        // No PRBs, 24 bytes before the FCS
        make_frame(1, 20, 0, 8, 0, 0, 24);
        send_frame(frame_bytes.size(), END_TERMINATE);
        lane_idle(400);
        check_lane_counters(2, 1, "after a frame without PRBs");
        for (int side = 0; side < SIDES; side++) begin
            info($sformatf("%s: %0d beam words, %0d frame ends, %0d of them passed", side_name(side),
                           beam_words[side], beam_ends[side], beam_passed[side]));
            if (beam_words[side] != words_before[side]) begin
                fail($sformatf("%s: %0d beam words after the truncated frame, none expected", side_name(side),
                               beam_words[side] - words_before[side]));
            end
        end
    endtask

    // Each case sends a frame cut inside its PRB (symbol 1), a frame without
    // PRBs at a narrower width (symbol 2) and a frame of one PRB at that width
    // (symbol 3). The third frame's first block ends any run of words that the
    // second one started, so that every word is counted in its own case.
    task automatic run_zero_prb_sweep();
        int widths [3] = '{16, 12, 9};
        int cuts [4];
        int frames;
        int fcs_errors;
        int cases;
        int failed_cases;
        int stray_words;
        int case_stray;
        int errors_before;
        int truncated_words;
        int words_before [SIDES][4];
        int ends_before [SIDES];
        int passed_before [SIDES];
        int words [4];

        frames = 0;
        fcs_errors = 0;
        cases = 0;
        failed_cases = 0;
        stray_words = 0;
        foreach (widths[w]) begin
            cuts = '{0, 4, 7, 3 * widths[w] - 1};
            foreach (cuts[c]) begin
                truncated_words = 2 * cuts[c] / widths[w];
                for (int narrow = 8; narrow < widths[w]; narrow++) begin
                    errors_before = errors;
                    for (int side = 0; side < SIDES; side++) begin
                        for (int symbol = 1; symbol <= 3; symbol++) begin
                            words_before[side][symbol] = beam_symbol_words[side][symbol];
                        end
                        ends_before[side] = beam_ends[side];
                        passed_before[side] = beam_passed[side];
                    end

                    // Cut after the exponent byte and the chosen mantissa bytes
                    make_frame(1, 10, 1, widths[w], 2, 'h35, 0);
                    send_frame(32 + 1 + cuts[c], END_TERMINATE);
                    lane_idle(50);

                    // No PRBs
                    make_frame(2, 20, 0, narrow, 0, 0, 0);
                    send_frame(frame_bytes.size(), END_TERMINATE);
                    lane_idle(100);

                    // One whole PRB
                    make_frame(3, 30, 1, narrow, 2, 'h35, 0);
                    send_frame(frame_bytes.size(), END_TERMINATE);
                    lane_idle(100);

                    // Counts
                    frames += 2;
                    fcs_errors += 1;
                    for (int side = 0; side < SIDES; side++) begin
                        check_reg(side, REG_FRAMES, frames, "FRAMES");
                        check_reg(side, REG_FCS_ERR, fcs_errors, "FCS_ERR");
                        for (int symbol = 1; symbol <= 3; symbol++) begin
                            words[symbol] = beam_symbol_words[side][symbol] - words_before[side][symbol];
                        end
                        if (words[1] != truncated_words || words[2] != 0 || words[3] != 6
                            || beam_ends[side] - ends_before[side] != 3
                            || beam_passed[side] - passed_before[side] != 2) begin
                            fail($sformatf({"%s: width %0d cut after %0d mantissa bytes, then numPrbu 0 at width %0d: ",
                                            "%0d, %0d and %0d beam words of symbols 1 to 3, %0d frame ends, %0d passed; ",
                                            "%0d, 0 and 6 words, 3 ends, 2 passed expected"},
                                           side_name(side), widths[w], cuts[c], narrow, words[1], words[2], words[3],
                                           beam_ends[side] - ends_before[side],
                                           beam_passed[side] - passed_before[side], truncated_words));
                        end
                        if (side == DEVICE) begin
                            case_stray = words[2];
                            stray_words += words[2];
                        end
                    end
                    cases++;
                    if (errors != errors_before) begin
                        failed_cases++;
                        info($sformatf("case failed: width %0d cut after %0d mantissa bytes, numPrbu 0 at width %0d, %0d device words of symbol 2",
                                       widths[w], cuts[c], narrow, case_stray));
                    end
                end
            end
        end

        check_lane_counters(frames, fcs_errors, "at the end of the sweep");
        for (int side = 0; side < SIDES; side++) begin
            info($sformatf("%s: %0d beam words, %0d frame ends, %0d of them passed", side_name(side),
                           beam_words[side], beam_ends[side], beam_passed[side]));
        end
        info($sformatf("sweep: %0d of %0d cases failed, %0d device beam words after a frame without PRBs",
                       failed_cases, cases, stray_words));
    endtask

    // ------------------------------------------------------------------
    // Stream comparison
    // ------------------------------------------------------------------

    // Sample j counts the reference's valids from the first one
    bit          monitor_on = 1'b0;
    bit          stream_done = 1'b0;
    int          stream_end = 0;
    int          sample_count = 0;
    int          valid_gap = 0;
    int          mismatches [SYMBOLS];
    int          nonzero    [SYMBOLS];
    int          mismatch_prints = 0;
    logic [31:0] symbol_samples [4448];

    task automatic compare_step();
        int          symbol;
        int          position;
        int          prefix;
        logic [31:0] expected;
        logic [31:0] actual;

        if (cpri_valid[REFERENCE] != cpri_valid[DEVICE]) begin
            fail($sformatf("cpri_valid %b in the reference, %b in the device, at sample %0d",
                           cpri_valid[REFERENCE], cpri_valid[DEVICE], sample_count));
        end
        if (sample_count > 0) begin
            valid_gap++;
        end
        if (!cpri_valid[REFERENCE]) begin
            return;
        end
        if (sample_count > 0 && valid_gap != 2 && sample_count < stream_end) begin
            fail($sformatf("reference valid %0d cycles after the one before, at sample %0d", valid_gap,
                           sample_count));
        end
        valid_gap = 0;
        if (sample_count >= stream_end) begin
            return;
        end
        symbol = symbol_of_sample(sample_count);
        position = sample_count - symbol_sample(symbol);
        prefix = symbol_length(symbol) - TRANSFORM_SIZE;
        expected = cpri_iq[REFERENCE];
        actual = cpri_valid[DEVICE] ? cpri_iq[DEVICE] : 32'h0;
        symbol_samples[position] = expected;
        if (actual != expected || !cpri_valid[DEVICE]) begin
            mismatches[symbol]++;
            if (mismatch_prints < ERROR_PRINTS) begin
                mismatch_prints++;
                $display("MISMATCH sample %0d (symbol %0d, position %0d): reference %h, device %h", sample_count,
                         symbol, position, expected, actual);
            end
        end
        if (position >= prefix && expected != 32'h0) begin
            nonzero[symbol]++;
        end
        if (position == symbol_length(symbol) - 1) begin
            for (int i = 0; i < prefix; i++) begin
                if (symbol_samples[i] != symbol_samples[TRANSFORM_SIZE + i]) begin
                    fail($sformatf("reference symbol %0d: prefix sample %0d is %h, tail sample is %h", symbol, i,
                                   symbol_samples[i], symbol_samples[TRANSFORM_SIZE + i]));
                    break;
                end
            end
            $display("SYMBOL %0d: %0d samples compared, %0d mismatches, %0d of %0d reference samples nonzero",
                     symbol, symbol_length(symbol), mismatches[symbol], nonzero[symbol], TRANSFORM_SIZE);
        end
        sample_count++;
        if (sample_count == stream_end) begin
            stream_done = 1'b1;
        end
    endtask

    always @(negedge cpri_clk) begin
        if (monitor_on) begin
            compare_step();
        end
    end

    // ------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------

    task automatic choose_run();
        pace[REFERENCE] = REFERENCE_PACE;
        lead[REFERENCE] = REFERENCE_LEAD;
        if (test_name == "same") begin
            pace[DEVICE] = REFERENCE_PACE;
            lead[DEVICE] = REFERENCE_LEAD;
        end
        else if (test_name == "pace4") begin
            pace[DEVICE] = 4;
            lead[DEVICE] = 24000;
        end
        else if (test_name == "pace5") begin
            pace[DEVICE] = 5;
            lead[DEVICE] = 24000;
        end
        else if (test_name == "pace8") begin
            pace[DEVICE] = 8;
            lead[DEVICE] = REFERENCE_LEAD;
        end
        else if (test_name == "lane_reset_stopped_clock" || test_name == "zero_prb_after_truncated"
                 || test_name == "zero_prb_sweep") begin
            pace[DEVICE] = REFERENCE_PACE;
            lead[DEVICE] = REFERENCE_LEAD;
            lane_run = 1'b1;
        end
        else begin
            fail($sformatf("unknown run '%s'", test_name));
            pace[DEVICE] = REFERENCE_PACE;
            lead[DEVICE] = REFERENCE_LEAD;
        end
        void'($value$plusargs("reference_lead=%d", lead[REFERENCE]));
        void'($value$plusargs("pace=%d", pace[DEVICE]));
        void'($value$plusargs("lead=%d", lead[DEVICE]));
        void'($value$plusargs("symbols=%d", symbols));
        // The counters are read before the slot ends, so the last symbol of a slot is left out
        if (symbols < 1 || symbols > SYMBOLS - 1) begin
            fail($sformatf("+symbols=%0d outside 1 to %0d", symbols, SYMBOLS - 1));
            symbols = 4;
        end
        if (pace[DEVICE] < 2 || lead[DEVICE] > OUT_START || lead[REFERENCE] > OUT_START) begin
            fail($sformatf("pace %0d or lead %0d or %0d out of range", pace[DEVICE], lead[REFERENCE],
                           lead[DEVICE]));
            pace[DEVICE] = REFERENCE_PACE;
            lead[DEVICE] = REFERENCE_LEAD;
            lead[REFERENCE] = REFERENCE_LEAD;
        end
    endtask

    task automatic run_slot();
        longint limit_cycle;

        // Slot
        origin_cycle = core_cycle + 64;
        stimulus_on = 1'b1;
        monitor_on = 1'b1;
        wait_core_cycle(slot_start_cycle());
        slot_start = 1'b1;
        stream_started = 1'b1;
        @(negedge core_clk);
        slot_start = 1'b0;
        for (int side = 0; side < SIDES; side++) begin
            info($sformatf("%s: %0d symbol-buffer writes and %0d reads before slot_start", side_name(side),
                           early_buffer_writes[side], early_buffer_reads[side]));
            if (early_buffer_writes[side] != 0) begin
                info($sformatf("%s: last write before slot_start %0d core cycles after symbol 0's last vector",
                               side_name(side), last_early_write[side] - first_vector_cycle(side, 0)
                               - longint'(SUBCARRIERS - 1) * pace[side]));
            end
        end
        wait_core_cycle(slot_start_cycle() + CPRI_AFTER_CORE);
        @(negedge cpri_clk);
        cpri_start = 1'b1;
        @(negedge cpri_clk);
        cpri_start = 1'b0;

        limit_cycle = slot_start_cycle() + symbol_core_cycle(symbols) + 20000;
        while (!stream_done && core_cycle < limit_cycle) begin
            @(negedge core_clk);
        end
        if (!stream_done) begin
            fail($sformatf("the reference stream stopped at sample %0d of %0d", sample_count, stream_end));
        end
        monitor_on = 1'b0;

        // Counters
        for (int side = 0; side < SIDES; side++) begin
            info($sformatf("%s: %0d symbol-buffer writes and %0d reads in all", side_name(side),
                           buffer_writes[side], buffer_reads[side]));
            check_reg(side, REG_VECTORS, symbols * SUBCARRIERS, "VECTORS");
            check_reg(side, REG_STARVED, 0, "STARVED");
            check_reg(side, REG_SLOTS, 1, "SLOTS");
            check_reg(side, REG_UNDERFLOW, 0, "UNDERFLOW");
            check_reg(side, REG_MISALIGN, 0, "MISALIGN");
        end

        for (int symbol = 0; symbol < symbols; symbol++) begin
            if (mismatches[symbol] != 0) begin
                fail($sformatf("symbol %0d: %0d of %0d device samples differ from the reference", symbol,
                               mismatches[symbol], symbol_length(symbol)));
            end
            if (nonzero[symbol] < MIN_NONZERO) begin
                fail($sformatf("symbol %0d: only %0d of %0d reference samples nonzero, %0d needed", symbol,
                               nonzero[symbol], TRANSFORM_SIZE, MIN_NONZERO));
            end
        end
    endtask

    initial begin : run
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        choose_run();
        $display("RUN %s: device with WEIGHT_MULTIPLIERS %0d, a vector every %0d core cycles from %0d before slot_start",
                 test_name, DEVICE_MULTIPLIERS, pace[DEVICE], lead[DEVICE]);
        $display("RUN %s: reference with WEIGHT_MULTIPLIERS 1, a vector every %0d core cycles from %0d, %0d symbols, seed %0d",
                 test_name, REFERENCE_PACE, lead[REFERENCE], symbols, seed);
        cpri_period_ns = core_period_ns * real'(SLOT_CORE_CYCLES) / real'(SLOT_CPRI_CYCLES);
        make_stimulus();
        stream_end = symbol_sample(symbols);

        // Resets
        clocks_ready = 1'b1;
        #(2.0 * RESET_MIN_NS);
        lane_rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge cpri_clk);
        cpri_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        #(RESET_MIN_NS);

        // Configuration
        for (int side = 0; side < SIDES; side++) begin
            check_reg(side, REG_ID, SLICE_ID, "ID");
            reg_write(side, REG_ANTENNA, ANTENNA);
            check_reg(side, REG_ANTENNA, ANTENNA, "ANTENNA");
            check_reg(side, REG_DELAY, 0, "DELAY");
        end

        if (lane_run) begin
            if (test_name == "lane_reset_stopped_clock") begin
                run_lane_reset_stopped_clock();
            end
            else if (test_name == "zero_prb_after_truncated") begin
                run_zero_prb_after_truncated();
            end
            else begin
                run_zero_prb_sweep();
            end
        end
        else begin
            run_slot();
        end

        $display("%0d errors, %0d samples compared", errors, sample_count);
        if (errors == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
