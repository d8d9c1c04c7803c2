// CPRI timing: slot counter in cpri_clk, strobe check, cpri_start and the CPRI registers
//
// The slot strobe crosses once, as a level through a synchronizer. The first
// strobe after the CPRI reset starts a free-running counter of 122,880 cycles,
// and later strobes only check it: one more than 2 cycles from the wrap counts
// in STROBE_ERR. cpri_start leaves when the counter equals OUT_OFFSET.
module b2c_cpri_timing (
    input             clk,
    input             rst_n,
    input             strobe_level,
    input             bus_req,
    input             bus_write,
    input      [11:0] bus_addr,
    input      [31:0] bus_wdata,
    output reg        bus_ack,
    output reg [31:0] bus_rdata,
    output reg [1:0]  bus_status,
    output     [7:0]  cpri_start
);

    localparam [16:0] COUNT_LAST = 17'd122879;

    // Strobe crossing
    wire level_sync;
    reg  level_seen;

    b2c_sync #(
        .WIDTH (1)
    ) u_strobe_sync (
        .clk (clk),
        .d   (strobe_level),
        .q   (level_sync)
    );

    // A level that is already high when the CPRI reset ends is not a strobe, so
    // the last level follows the synchronizer during reset too and rising
    // edges count only once the reset has ended.
    reg armed;

    always @(posedge clk) begin
        level_seen <= level_sync;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else begin
            armed <= 1'b1;
        end
    end

    wire strobe = armed & level_sync & ~level_seen;

    // Slot counter and strobe check
    reg        running;
    reg [16:0] slot_cycle;
    reg [16:0] out_offset;
    reg [31:0] strobe_errors;

    // An aligned strobe comes while the counter shows its last value
    wire strobe_near = (slot_cycle >= COUNT_LAST - 17'd2) | (slot_cycle <= 17'd1);

    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            slot_cycle <= 17'd0;
            strobe_errors <= 32'd0;
        end else begin
            if (strobe & ~running) begin
                running <= 1'b1;
                slot_cycle <= 17'd0;
            end else if (slot_cycle == COUNT_LAST) begin
                slot_cycle <= 17'd0;
            end else begin
                slot_cycle <= slot_cycle + 17'd1;
            end
            if (strobe & running & ~strobe_near & (strobe_errors != 32'hFFFF_FFFF)) begin
                strobe_errors <= strobe_errors + 32'd1;
            end
        end
    end

    // Slot start to the slices
    reg       start_pulse;
    reg       start_centre;
    reg [7:0] start_slice;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_pulse <= 1'b0;
            start_centre <= 1'b0;
            start_slice <= 8'd0;
        end else begin
            start_pulse <= running & (slot_cycle == out_offset);
            start_centre <= start_pulse;
            start_slice <= {8{start_centre}};
        end
    end

    assign cpri_start = start_slice;

    // Registers: OUT_OFFSET and STROBE_ERR
    wire hit_offset = (bus_addr == 12'h000);
    wire hit_errors = (bus_addr == 12'h004);

    always @(posedge clk) begin
        if (!rst_n) begin
            out_offset <= 17'd0;
        end else if (bus_req & bus_write & hit_offset) begin
            if (bus_wdata > {15'd0, COUNT_LAST}) begin
                out_offset <= COUNT_LAST;
            end else begin
                out_offset <= bus_wdata[16:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bus_ack <= 1'b0;
        end else begin
            bus_ack <= bus_req;
        end
    end

    // The address comes from the ring domain, so the read registers load only
    // with the request, which follows the request synchronizer.
    always @(posedge clk) begin
        if (bus_req) begin
            if (hit_offset) begin
                bus_rdata <= {15'd0, out_offset};
            end else if (hit_errors) begin
                bus_rdata <= strobe_errors;
            end else begin
                bus_rdata <= 32'd0;
            end
            if (~hit_offset & ~hit_errors) begin
                bus_status <= 2'd3;
            end else if (bus_write & hit_errors) begin
                bus_status <= 2'd1;
            end else begin
                bus_status <= 2'd0;
            end
        end
    end

endmodule
