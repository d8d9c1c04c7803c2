// CPRI output: slot alignment, zero-symbol expansion and the programmed delay
//
// From the first cpri_start we run four-cycle frames of two samples and take
// the samples from the egress FIFO in phases 3 and 1. In frame F the memory
// reads the word of pair F - k (k = DELAY / 2 + 1, at most 256) in phase 0 and
// writes pair F in phase 3, so the read always comes first. The output picks
// its two samples from this read and the one before it, which gives every
// DELAY from 0 to 512 the same latency and puts sample 0 on the pin 8 cycles
// after cpri_start. A sample goes out as zero unless it was written after the
// last reset, DELAY change or gate closure. A misaligned slot is sent as zeros
// while we drop entries up to the next slot's first sample.
module b2c_delay_line (
    input             clk,
    input             rst_n,
    input             test_mode,
    input             cpri_start,

    input             rd_empty,
    input      [34:0] rd_data,
    output            rd_en,

    output reg [31:0] cpri_iq,
    output reg        cpri_valid,
    output reg        discard,

    input             reg_req,
    input             reg_write,
    input      [11:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ack,
    output reg [31:0] reg_rdata,
    output reg [1:0]  reg_status
);

    localparam [12:0] LAST_ZERO_SHORT = 13'd4383;
    localparam [12:0] LAST_ZERO_LONG  = 13'd4447;
    localparam [9:0]  CLOSE_MARGIN    = 10'd4;
    localparam [9:0]  COUNT_LIMIT     = 10'd1023;
    localparam [15:0] HALF_SLOT       = 16'd61440;

    // Slot start and frame phase
    reg       start;
    reg       running;
    reg [1:0] phase;
    reg       output_on;

    wire phase0     = running && phase == 2'd0;
    wire phase1     = running && phase == 2'd1;
    wire phase2     = running && phase == 2'd2;
    wire phase3     = start || (running && phase == 2'd3);
    wire read_slot  = phase1 || phase3;

    always @(posedge clk) begin
        if (!rst_n) begin
            start     <= 1'b0;
            running   <= 1'b0;
            phase     <= 2'd0;
            output_on <= 1'b0;
        end else begin
            start <= cpri_start;
            if (start) begin
                running <= 1'b1;
                phase   <= 2'd0;
            end else if (running) begin
                phase <= phase + 2'd1;
            end
            if (running && phase == 2'd3 && !start) begin
                output_on <= 1'b1;
            end
        end
    end

    // CPRI cycles since the slot start, held at half a slot
    reg [15:0] slot_cycle;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_cycle <= 16'd0;
        end else if (start) begin
            slot_cycle <= 16'd0;
        end else if (slot_cycle != HALF_SLOT) begin
            slot_cycle <= slot_cycle + 16'd1;
        end
    end

    wire second_half = slot_cycle == HALF_SLOT;

    // Sample selection from the FIFO head
    reg [12:0] zero_index;
    reg [31:0] sample;
    reg [31:0] underflow;
    reg [31:0] misalign;

    // A first entry that is already being expanded is not a new slot. A new
    // slot's first entry that arrives before cpri_start stays at the head,
    // and the samples sent as zeros meanwhile count as underflow.
    // While we discard, a first entry in the first half of the slot is the
    // misaligned slot's own late stream and is dropped. One in the second half
    // belongs to the next slot and waits at the head for cpri_start. Discard
    // stays set meanwhile, so the zeros of that wait are not underflow.
    wire        new_slot   = rd_data[34] && zero_index == 13'd0;
    wire        head_first = !rd_empty && new_slot;
    wire        head_zero  = rd_data[33];
    wire [12:0] zero_last  = rd_data[32] ? LAST_ZERO_LONG : LAST_ZERO_SHORT;
    wire        aligned    = start && head_first;
    wire        take_head  = read_slot && !rd_empty && (aligned || (!start && !discard && !new_slot));
    wire        take_data  = take_head && !head_zero;
    wire        zero_done  = take_head && head_zero && zero_index == zero_last;
    wire        drop_head  = discard && !start && !rd_empty && !(new_slot && second_half);
    wire        short      = read_slot && !start && !discard && (rd_empty || new_slot);

    assign rd_en = take_data || zero_done || drop_head;

    always @(posedge clk) begin
        if (!rst_n) begin
            discard    <= 1'b0;
            zero_index <= 13'd0;
            sample     <= 32'd0;
            underflow  <= 32'd0;
            misalign   <= 32'd0;
        end else begin
            if (start) begin
                discard <= !head_first;
                if (!head_first && misalign != 32'hffff_ffff) begin
                    misalign <= misalign + 32'd1;
                end
            end
            if (short && underflow != 32'hffff_ffff) begin
                underflow <= underflow + 32'd1;
            end
            // An empty FIFO means a flush took the entry being expanded.
            if (rd_empty || (start && !head_first)) begin
                zero_index <= 13'd0;
            end else if (zero_done) begin
                zero_index <= 13'd0;
            end else if (take_head && head_zero) begin
                zero_index <= zero_index + 13'd1;
            end
            if (read_slot) begin
                if (take_data) begin
                    sample <= rd_data[31:0];
                end else begin
                    sample <= 32'd0;
                end
            end
        end
    end

    // Delay setting, fill count and gate control
    reg  [9:0]  delay;
    reg  [9:0]  delay_used;
    reg  [9:0]  written;
    reg  [9:0]  zero_run;
    reg         gate_open;
    // The first sample of a pair stays on the free clock, because the gate
    // can open between the two samples of a pair.
    reg  [31:0] pair_first;
    reg         first_live;
    reg         second_live;
    reg  [1:0]  window_offset;

    // A new DELAY takes effect at a frame boundary and restarts the count of
    // written samples, so the output is zero until DELAY samples of the new
    // setting are in. The gate closes once DELAY + 4 zero samples have been
    // taken after the last data sample, when every sample still to leave is
    // zero, and it opens again as a data sample is taken from the FIFO, one
    // cycle before the memory side needs its clock.
    wire delay_change = phase0 && delay_used != delay;
    wire close_gate   = phase0 && gate_open && zero_run >= delay_used + CLOSE_MARGIN;

    always @(posedge clk) begin
        if (!rst_n) begin
            delay_used    <= 10'd0;
            written       <= 10'd0;
            zero_run      <= 10'd0;
            gate_open     <= 1'b1;
            pair_first    <= 32'd0;
            first_live    <= 1'b0;
            second_live   <= 1'b0;
            window_offset <= 2'd2;
        end else begin
            if (!running || delay_change) begin
                delay_used <= delay;
            end
            if (!running || delay_change || close_gate) begin
                written <= 10'd0;
            end else if (running && phase == 2'd3 && gate_open && written < COUNT_LIMIT - 10'd1) begin
                written <= written + 10'd2;
            end
            if (read_slot) begin
                if (take_data) begin
                    zero_run <= 10'd0;
                end else if (zero_run != COUNT_LIMIT) begin
                    zero_run <= zero_run + 10'd1;
                end
            end
            if (read_slot && take_data) begin
                gate_open <= 1'b1;
            end else if (!running && !start) begin
                gate_open <= 1'b0;
            end else if (close_gate) begin
                gate_open <= 1'b0;
            end
            if (phase0) begin
                pair_first    <= sample;
                first_live    <= written >= delay_used + 10'd2;
                second_live   <= written >= delay_used + 10'd1;
                if (delay_used[9]) begin
                    window_offset <= 2'd0;
                end else if (delay_used[0]) begin
                    window_offset <= 2'd1;
                end else begin
                    window_offset <= 2'd2;
                end
            end
        end
    end

    // Memory side on the gated clock
    wire        gated_clk;
    reg         mem_enable;
    reg         mem_write;
    reg  [7:0]  mem_address;
    reg  [63:0] mem_write_data;
    reg  [7:0]  write_address;
    reg  [63:0] previous_word;
    wire [63:0] read_word;
    wire [7:0]  read_back = delay_used[9] ? 8'd255 : delay_used[8:1];

    b2c_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_open),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            mem_enable     <= 1'b0;
            mem_write      <= 1'b0;
            mem_address    <= 8'd0;
            mem_write_data <= 64'd0;
            write_address  <= 8'd0;
            previous_word  <= 64'd0;
        end else begin
            mem_enable <= 1'b0;
            mem_write  <= 1'b0;
            if (phase2) begin
                mem_enable     <= 1'b1;
                mem_write      <= 1'b1;
                mem_address    <= write_address;
                mem_write_data <= {sample, pair_first};
            end
            // The read of frame F + 1 sits at F + 1 - k, which is the address
            // being written now less DELAY / 2 (at most 255).
            if (running && phase == 2'd3) begin
                mem_enable    <= 1'b1;
                mem_address   <= write_address - read_back;
                previous_word <= read_word;
                if (mem_write) begin
                    write_address <= write_address + 8'd1;
                end
            end
        end
    end

    b2c_sram_256x64 u_sram (
        .clk        (gated_clk),
        .enable     (mem_enable),
        .write      (mem_write),
        .address    (mem_address),
        .write_data (mem_write_data),
        .read_data  (read_word)
    );

    // Output samples
    reg [31:0] first_sample;
    reg [31:0] second_sample;

    always @(*) begin
        case (window_offset)
            2'd0: begin
                first_sample  = previous_word[31:0];
                second_sample = previous_word[63:32];
            end
            2'd1: begin
                first_sample  = previous_word[63:32];
                second_sample = read_word[31:0];
            end
            default: begin
                first_sample  = read_word[31:0];
                second_sample = read_word[63:32];
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cpri_iq    <= 32'd0;
            cpri_valid <= 1'b0;
        end else begin
            cpri_valid <= 1'b0;
            if (phase1) begin
                cpri_valid <= output_on;
                cpri_iq    <= first_live ? first_sample : 32'd0;
            end else if (phase3) begin
                cpri_valid <= output_on;
                cpri_iq    <= second_live ? second_sample : 32'd0;
            end
        end
    end

    // Register bus: DELAY, UNDERFLOW, MISALIGN
    always @(posedge clk) begin
        if (!rst_n) begin
            delay      <= 10'd0;
            reg_ack    <= 1'b0;
            reg_rdata  <= 32'd0;
            reg_status <= 2'd0;
        end else begin
            reg_ack <= reg_req;
            if (reg_req) begin
                reg_rdata  <= 32'd0;
                reg_status <= 2'd0;
                case (reg_addr)
                    12'h000: begin
                        if (!reg_write) begin
                            reg_rdata <= {22'd0, delay};
                        end else if (reg_wdata > 32'd512) begin
                            delay <= 10'd512;
                        end else begin
                            delay <= reg_wdata[9:0];
                        end
                    end
                    12'h004: begin
                        if (reg_write) begin
                            reg_status <= 2'd1;
                        end else begin
                            reg_rdata <= underflow;
                        end
                    end
                    12'h008: begin
                        if (reg_write) begin
                            reg_status <= 2'd1;
                        end else begin
                            reg_rdata <= misalign;
                        end
                    end
                    default: begin
                        reg_status <= 2'd3;
                    end
                endcase
            end
        end
    end

endmodule
