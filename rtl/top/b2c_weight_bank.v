// Weight banks, their ring registers and the row sender
//
// The ring writes the staging row into the free bank, and the row sender reads
// the live one, sending unit rows until the first swap. A commit marks the free
// bank pending, and the swap happens at the row sender's first fetch of a new
// slot. Rows are fetched only in cycles whose release slot four cycles on
// carries no vector.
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
    output reg [15:0]  row_tag,
    output reg [255:0] row_data
);

    localparam [3:0] INDEX_ADDR = 4'd8;
    localparam [3:0] INDEX_CTRL = 4'd9;
    localparam [3:0] INDEX_STAT = 4'd10;
    localparam [7:0] FILL_LAST  = 8'd183;

    // Bank state
    reg         live_bank;
    reg         commit_pending;
    reg         refused;
    reg         any_live;
    reg         fill_busy;
    reg [7:0]   fill_address;
    reg [255:0] staging;

    wire writable = ~commit_pending & ~fill_busy;

    // Register writes
    wire row_write    = bus_req & bus_write & ~bus_index[3];
    wire addr_write   = bus_req & bus_write & (bus_index == INDEX_ADDR);
    wire ctrl_write   = bus_req & bus_write & (bus_index == INDEX_CTRL);
    wire addr_refused = addr_write & ~writable;
    wire ctrl_refused = ctrl_write & bus_wdata[0] & fill_busy;
    wire single_write = addr_write & writable & ~bus_wdata[8];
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
            send_antenna <= 3'd0;
            send_group <= 5'd0;
            swap_due <= 1'b0;
        end else if (row_request) begin
            rows_left <= 4'd8;
            send_antenna <= 3'd0;
            send_group <= row_group;
            swap_due <= row_new_slot;
        end else if (fetch) begin
            rows_left <= rows_left - 4'd1;
            send_antenna <= send_antenna + 3'd1;
            swap_due <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            live_bank <= 1'b0;
            commit_pending <= 1'b0;
            refused <= 1'b0;
            any_live <= 1'b0;
            fill_busy <= 1'b0;
            fill_address <= 8'd0;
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
                fill_address <= 8'd0;
            end else if (fill_busy) begin
                if (fill_address == FILL_LAST) begin
                    fill_busy <= 1'b0;
                end
                fill_address <= fill_address + 8'd1;
            end
        end
    end

    // Staging row
    always @(posedge clk) begin
        if (!rst_n) begin
            staging <= 256'd0;
        end else if (row_write) begin
            staging[32 * bus_index[2:0] +: 32] <= bus_wdata;
        end
    end

    // Register reads
    always @(posedge clk) begin
        if (!rst_n) begin
            bus_rdata <= 32'd0;
            bus_status <= 2'd0;
        end else begin
            if (~bus_index[3]) begin
                bus_rdata <= staging[32 * bus_index[2:0] +: 32];
            end else if (bus_index == INDEX_STAT) begin
                bus_rdata <= {27'd0, any_live, refused, writable, commit_pending, live_bank};
            end else begin
                bus_rdata <= 32'd0;
            end
            if (addr_refused | ctrl_refused | (bus_write & (bus_index == INDEX_STAT))) begin
                bus_status <= 2'd1;
            end else begin
                bus_status <= 2'd0;
            end
        end
    end

    // Bank ports
    wire         ring_write   = single_write | fill_busy;
    wire [7:0]   ring_address = fill_busy ? fill_address : bus_wdata[7:0];
    wire [511:0] bank_rdata;

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : gen_bank
            localparam [0:0] BANK_ID = bank;

            reg       enable;
            reg       write;
            reg [7:0] address;

            wire ring_hit = ring_write & (live_bank != BANK_ID);
            wire row_hit  = fetch & read_any & (read_bank == BANK_ID);

            always @(posedge clk) begin
                if (!rst_n) begin
                    enable <= 1'b0;
                    write <= 1'b0;
                    address <= 8'd0;
                end else begin
                    enable <= ring_hit | row_hit;
                    write <= ring_hit;
                    if (ring_hit) begin
                        address <= ring_address;
                    end else begin
                        address <= {send_group, send_antenna};
                    end
                end
            end

            b2c_sram_256x256 u_sram (
                .clk        (clk),
                .enable     (enable),
                .write      (write),
                .address    (address),
                .write_data (staging),
                .read_data  (bank_rdata[256 * bank +: 256])
            );
        end
    endgenerate

    // Row pipeline: fetch, bank access, row register
    reg        fetch_valid;
    reg        fetch_unit;
    reg        fetch_bank;
    reg [7:0]  fetch_word;
    reg        access_valid;
    reg        access_unit;
    reg        access_bank;
    reg [7:0]  access_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            fetch_unit <= 1'b0;
            fetch_bank <= 1'b0;
            fetch_word <= 8'd0;
            access_valid <= 1'b0;
            access_unit <= 1'b0;
            access_bank <= 1'b0;
            access_word <= 8'd0;
        end else begin
            fetch_valid <= fetch;
            fetch_unit <= ~read_any;
            fetch_bank <= read_bank;
            fetch_word <= {send_group, send_antenna};
            access_valid <= fetch_valid;
            access_unit <= fetch_unit;
            access_bank <= fetch_bank;
            access_word <= fetch_word;
        end
    end

    // Unit row: 32,767 + 0j for the antenna's own beam
    wire [255:0] unit_row = {224'd0, 32'h7FFF_0000} << {access_word[2:0], 5'd0};
    wire         row_clk;

    b2c_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (access_valid | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (row_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
        end else begin
            row_valid <= access_valid;
        end
    end

    always @(posedge row_clk) begin
        if (!rst_n) begin
            row_tag <= 16'd0;
            row_data <= 256'd0;
        end else begin
            row_tag <= {8'd0, access_word};
            if (access_unit) begin
                row_data <= unit_row;
            end else begin
                row_data <= bank_rdata[256 * access_bank +: 256];
            end
        end
    end

endmodule
