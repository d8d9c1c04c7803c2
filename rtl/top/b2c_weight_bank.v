// Weight banks, their ring registers and the row sender
//
// The ring writes the staging row into the free bank, and the row sender reads
// the live one, sending unit rows until the first swap. A commit marks the free
// bank pending, and the swap happens at the row sender's first fetch of a new
// slot. Rows are fetched only in cycles whose release slot three cycles on
// carries no vector, and the release register takes them straight from the
// bank outputs. The banks hold each row complemented, so the staging row feeds
// them from its flops' QN outputs without inverters, and the request registers
// beside the banks keep their complement too.
module b2c_weight_bank (
    input              clk,
    input              rst_n,
    input              test_mode,
    input              bus_req,
    input              bus_write,
    input      [3:0]   bus_index,
    input      [31:0]  bus_wdata,
    output reg [31:0]  bus_rdata,
    output reg [1:0]   bus_status,
    input              row_request,
    input      [4:0]   row_group,
    input              row_new_slot,
    input              vector_soon,
    output reg         row_valid,
    output reg [7:0]   row_word,
    output reg         row_unit,
    output reg         row_bank,
    output     [511:0] row_complement
);

    localparam [3:0] INDEX_ADDR = 4'd8;
    localparam [3:0] INDEX_CTRL = 4'd9;
    localparam [3:0] INDEX_STAT = 4'd10;
    localparam [7:0] FILL_LAST  = 8'd183;

    // Bank state
    reg       live_bank;
    reg       commit_pending;
    reg       refused;
    reg       any_live;
    reg       fill_busy;
    reg [7:0] fill_address;

    wire writable = ~commit_pending & ~fill_busy;

    // Register writes
    wire row_write    = bus_req & bus_write & ~bus_index[3];
    wire addr_write   = bus_req & bus_write & (bus_index == INDEX_ADDR);
    wire ctrl_write   = bus_req & bus_write & (bus_index == INDEX_CTRL);
    wire addr_beyond  = ~bus_wdata[8] & (bus_wdata[7:0] > FILL_LAST);
    wire addr_refused = addr_write & (~writable | addr_beyond);
    wire ctrl_refused = ctrl_write & bus_wdata[0] & fill_busy;
    wire single_write = addr_write & writable & ~bus_wdata[8] & ~addr_beyond;
    wire fill_start   = addr_write & writable & bus_wdata[8];
    wire commit       = ctrl_write & bus_wdata[0] & ~fill_busy;

    // Row sender
    reg [3:0] rows_left;
    reg [2:0] send_antenna;
    reg [4:0] send_group;
    reg       swap_due;

    wire fetch     = ~row_request & (rows_left != 4'd0) & ~vector_soon;
    wire swap_now  = fetch & swap_due & commit_pending;
    wire read_bank = swap_now ? ~live_bank : live_bank;
    wire read_any  = any_live | swap_now;

    always @(posedge clk) begin
        if (!rst_n) begin
            rows_left <= 4'd0;
            swap_due <= 1'b0;
        end else if (row_request) begin
            rows_left <= 4'd8;
            swap_due <= row_new_slot;
        end else if (fetch) begin
            rows_left <= rows_left - 4'd1;
            swap_due <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (row_request) begin
            send_antenna <= 3'd0;
            send_group <= row_group;
        end else if (fetch) begin
            send_antenna <= send_antenna + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            live_bank <= 1'b0;
            commit_pending <= 1'b0;
            refused <= 1'b0;
            any_live <= 1'b0;
            fill_busy <= 1'b0;
        end else begin
            if (swap_now) begin
                live_bank <= ~live_bank;
                any_live <= 1'b1;
                commit_pending <= 1'b0;
            end else if (commit) begin
                commit_pending <= 1'b1;
            end
            if (addr_refused | ctrl_refused) begin
                refused <= 1'b1;
            end else if (ctrl_write & bus_wdata[1]) begin
                refused <= 1'b0;
            end
            if (fill_start) begin
                fill_busy <= 1'b1;
            end else if (fill_busy & (fill_address == FILL_LAST)) begin
                fill_busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (fill_start) begin
            fill_address <= 8'd0;
        end else if (fill_busy) begin
            fill_address <= fill_address + 8'd1;
        end
    end

    // Staging row, one clock gate a word
    //
    // The reset value is visible at WROW_b, so the words do reset, through the
    // one shared data input rather than a gate in front of each flop.
    wire [255:0] staging;
    wire [31:0]  staging_input = bus_wdata & {32{rst_n}};

    genvar word;
    generate
        for (word = 0; word < 8; word = word + 1) begin : gen_staging
            localparam [2:0] WORD_ID = word;

            reg [31:0] value;
            wire       gated_clk;

            b2c_clock_gate u_gate (
                .clk         (clk),
                .enable      ((row_write & (bus_index[2:0] == WORD_ID)) | ~rst_n),
                .test_enable (test_mode),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= staging_input;
            end

            assign staging[32 * word +: 32] = value;
        end
    endgenerate

    // Register reads
    always @(posedge clk) begin
        if (~bus_index[3]) begin
            bus_rdata <= staging[32 * bus_index[2:0] +: 32];
        end else if (bus_index == INDEX_STAT) begin
            bus_rdata <= {27'd0, any_live, refused, writable, commit_pending, live_bank};
        end else begin
            bus_rdata <= 32'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bus_status <= 2'd0;
        end else if (addr_refused | ctrl_refused | (bus_write & (bus_index == INDEX_STAT))) begin
            bus_status <= 2'd1;
        end else begin
            bus_status <= 2'd0;
        end
    end

    // Bank ports
    wire       ring_write   = single_write | fill_busy;
    wire [7:0] ring_address = fill_busy ? fill_address : bus_wdata[7:0];

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : gen_bank
            localparam [0:0] BANK_ID = bank;

            reg       idle;
            reg       reading;
            reg [7:0] address_complement;

            wire ring_hit = ring_write & (live_bank != BANK_ID);
            wire row_hit  = fetch & read_any & (read_bank == BANK_ID);

            always @(posedge clk) begin
                if (!rst_n) begin
                    idle <= 1'b1;
                    reading <= 1'b1;
                end else begin
                    idle <= ~(ring_hit | row_hit);
                    reading <= ~ring_hit;
                end
            end

            always @(posedge clk) begin
                if (ring_hit) begin
                    address_complement <= ~ring_address;
                end else begin
                    address_complement <= ~{send_group, send_antenna};
                end
            end

            b2c_sram_256x256 u_sram (
                .clk        (clk),
                .enable     (~idle),
                .write      (~reading),
                .address    (~address_complement),
                .write_data (~staging),
                .read_data  (row_complement[256 * bank +: 256])
            );
        end
    endgenerate

    // Row pipeline: fetch, then the bank access that the release register takes
    reg       fetch_valid;
    reg       fetch_unit;
    reg       fetch_bank;
    reg [7:0] fetch_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            row_valid <= 1'b0;
        end else begin
            fetch_valid <= fetch;
            row_valid <= fetch_valid;
        end
    end

    always @(posedge clk) begin
        fetch_unit <= ~read_any;
        fetch_bank <= read_bank;
        fetch_word <= {send_group, send_antenna};
        row_unit <= fetch_unit;
        row_bank <= fetch_bank;
        row_word <= fetch_word;
    end

endmodule
