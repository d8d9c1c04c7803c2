// Core register block of the top: timing registers and dispatch to the weight bank and lane counters
module b2c_core_regs (
    input              clk,
    input              rst_n,
    input              test_mode,
    input              bus_req,
    input              bus_write,
    input      [11:0]  bus_addr,
    input      [31:0]  bus_wdata,
    output reg         bus_ack,
    output reg [31:0]  bus_rdata,
    output reg [1:0]   bus_status,
    output reg [15:0]  rel_offset,
    output reg [4:0]   rel_pace,
    output reg [18:0]  out_start,
    output reg [4:0]   tdd_period,
    output     [223:0] ul_mask,
    input      [31:0]  slot_count,
    output             bank_req,
    output             bank_write,
    output     [3:0]   bank_index,
    output     [31:0]  bank_wdata,
    input      [31:0]  bank_rdata,
    input      [1:0]   bank_status,
    output     [1:0]   count_select,
    input      [255:0] count_value
);

    localparam [1:0] STATUS_OK       = 2'd0;
    localparam [1:0] STATUS_REFUSED  = 2'd1;
    localparam [1:0] STATUS_NO_REG   = 2'd3;
    localparam [1:0] SOURCE_LOCAL    = 2'd0;
    localparam [1:0] SOURCE_BANK     = 2'd1;
    localparam [1:0] SOURCE_LANE     = 2'd2;

    // Request register
    reg        req_1;
    reg        write_1;
    reg [11:0] addr_1;
    reg [31:0] wdata_1;
    wire       request_clk;

    b2c_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (bus_req),
        .test_enable (test_mode),
        .gated_clk   (request_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            req_1 <= 1'b0;
        end else begin
            req_1 <= bus_req;
        end
    end

    always @(posedge request_clk) begin
        write_1 <= bus_write;
        addr_1 <= bus_addr;
        wdata_1 <= bus_wdata;
    end

    // Decode
    wire aligned    = (addr_1[1:0] == 2'd0);
    wire hit_offset = aligned & (addr_1[11:2] == 10'h000);
    wire hit_pace   = aligned & (addr_1[11:2] == 10'h001);
    wire hit_start  = aligned & (addr_1[11:2] == 10'h002);
    wire hit_period = aligned & (addr_1[11:2] == 10'h003);
    wire hit_slots  = aligned & (addr_1[11:2] == 10'h004);
    wire hit_mask   = aligned & (addr_1[11:6] == 6'h01);
    wire hit_bank   = aligned & (addr_1[11:7] == 5'h01) & (addr_1[6:2] <= 5'd10);
    wire hit_lane   = aligned & (addr_1[11:7] == 5'h02);
    wire hit_local  = hit_offset | hit_pace | hit_start | hit_period | hit_slots | hit_mask;
    wire local_write = req_1 & write_1;

    assign bank_req = req_1 & hit_bank;
    assign bank_write = write_1;
    assign bank_index = addr_1[5:2];
    assign bank_wdata = wdata_1;
    assign count_select = addr_1[3:2];

    // Timing registers
    //
    // Each register has its own clock gate, open for its write and during the
    // reset, and the reset value enters through the shared data input.
    wire [4:0] pace_value   = (wdata_1 < 32'd16) ? 5'd16 : ((wdata_1 > 32'd23) ? 5'd23 : wdata_1[4:0]);
    wire [4:0] period_value = (wdata_1 == 32'd0) ? 5'd1 : ((wdata_1 > 32'd16) ? 5'd16 : wdata_1[4:0]);
    wire       offset_clk;
    wire       pace_clk;
    wire       start_clk;
    wire       period_clk;

    b2c_clock_gate u_offset_gate (
        .clk         (clk),
        .enable      ((local_write & hit_offset) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (offset_clk)
    );

    b2c_clock_gate u_pace_gate (
        .clk         (clk),
        .enable      ((local_write & hit_pace) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (pace_clk)
    );

    b2c_clock_gate u_start_gate (
        .clk         (clk),
        .enable      ((local_write & hit_start) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (start_clk)
    );

    b2c_clock_gate u_period_gate (
        .clk         (clk),
        .enable      ((local_write & hit_period) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (period_clk)
    );

    always @(posedge offset_clk) begin
        rel_offset <= rst_n ? wdata_1[15:0] : 16'd0;
    end

    always @(posedge pace_clk) begin
        rel_pace <= rst_n ? pace_value : 5'd23;
    end

    always @(posedge start_clk) begin
        out_start <= rst_n ? wdata_1[18:0] : 19'd0;
    end

    always @(posedge period_clk) begin
        tdd_period <= rst_n ? period_value : 5'd1;
    end

    // Uplink masks, one clock gate an entry
    wire [13:0] mask_value = rst_n ? wdata_1[13:0] : 14'h3FFF;

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : gen_mask
            localparam [3:0] ENTRY_ID = entry;

            reg [13:0] value;
            wire       gated_clk;

            b2c_clock_gate u_gate (
                .clk         (clk),
                .enable      ((local_write & hit_mask & (addr_1[5:2] == ENTRY_ID)) | ~rst_n),
                .test_enable (test_mode),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= mask_value;
            end

            assign ul_mask[14 * entry +: 14] = value;
        end
    endgenerate

    // Local read data and status
    reg [31:0] local_rdata;

    always @(*) begin
        local_rdata = 32'd0;
        if (hit_offset) begin
            local_rdata = {16'd0, rel_offset};
        end
        if (hit_pace) begin
            local_rdata = {27'd0, rel_pace};
        end
        if (hit_start) begin
            local_rdata = {13'd0, out_start};
        end
        if (hit_period) begin
            local_rdata = {27'd0, tdd_period};
        end
        if (hit_slots) begin
            local_rdata = slot_count;
        end
        if (hit_mask) begin
            local_rdata = {18'd0, ul_mask[14 * addr_1[5:2] +: 14]};
        end
    end

    reg        req_2;
    reg [1:0]  source_2;
    reg [2:0]  lane_2;
    reg [31:0] rdata_2;
    reg [1:0]  status_2;

    always @(posedge clk) begin
        if (!rst_n) begin
            req_2 <= 1'b0;
        end else begin
            req_2 <= req_1;
        end
    end

    always @(posedge clk) begin
        lane_2 <= addr_1[6:4];
        rdata_2 <= local_rdata;
        if (hit_bank) begin
            source_2 <= SOURCE_BANK;
        end else if (hit_lane & ~write_1) begin
            source_2 <= SOURCE_LANE;
        end else begin
            source_2 <= SOURCE_LOCAL;
        end
        if (~hit_local & ~hit_bank & ~hit_lane) begin
            status_2 <= STATUS_NO_REG;
        end else if (write_1 & (hit_slots | hit_lane)) begin
            status_2 <= STATUS_REFUSED;
        end else begin
            status_2 <= STATUS_OK;
        end
    end

    // Response
    always @(posedge clk) begin
        if (!rst_n) begin
            bus_ack <= 1'b0;
        end else begin
            bus_ack <= req_2;
        end
    end

    always @(posedge clk) begin
        if (source_2 == SOURCE_BANK) begin
            bus_rdata <= bank_rdata;
            bus_status <= bank_status;
        end else if (source_2 == SOURCE_LANE) begin
            bus_rdata <= count_value[32 * lane_2 +: 32];
            bus_status <= STATUS_OK;
        end else begin
            bus_rdata <= rdata_2;
            bus_status <= status_2;
        end
    end

endmodule
