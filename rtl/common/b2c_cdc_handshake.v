// Ring register access into another clock domain, level request and acknowledge
module b2c_cdc_handshake (
    input             ring_clk,
    input             ring_rst_n,
    input             start,
    input             cancel,
    input             write,
    input      [11:0] addr,
    input      [31:0] wdata,
    output reg        done,
    output     [31:0] rdata,
    output     [1:0]  status,

    input             clk,
    input             rst_n,
    output reg        bus_req,
    output            bus_write,
    output     [11:0] bus_addr,
    output     [31:0] bus_wdata,
    input             bus_ack,
    input      [31:0] bus_rdata,
    input      [1:0]  bus_status
);

    // Request and acknowledge are levels, not toggles. After a reset of either
    // side both levels are low, which is the idle state, so no access is
    // repeated or invented.
    reg        req_level;
    reg        waiting;
    reg        ack_level;
    reg        issued;
    reg [31:0] rdata_hold;
    reg [1:0]  status_hold;
    wire       ack_seen;
    wire       req_seen;

    // Ring side
    b2c_sync u_sync_ack (
        .clk (ring_clk),
        .d   (ack_level),
        .q   (ack_seen)
    );

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            req_level <= 1'b0;
            waiting   <= 1'b0;
            done      <= 1'b0;
        end else begin
            done <= 1'b0;
            if (cancel) begin
                req_level <= 1'b0;
                waiting   <= 1'b0;
            end else if (start) begin
                waiting <= 1'b1;
            end else if (waiting && !ack_seen) begin
                waiting   <= 1'b0;
                req_level <= 1'b1;
            end else if (req_level && ack_seen) begin
                req_level <= 1'b0;
                done      <= 1'b1;
            end
        end
    end

    // The hold registers change only at the next acknowledge, long after
    // the ring side has taken them.
    assign rdata  = rdata_hold;
    assign status = status_hold;

    // Domain side
    b2c_sync u_sync_req (
        .clk (clk),
        .d   (req_level),
        .q   (req_seen)
    );

    assign bus_write = write;
    assign bus_addr  = addr;
    assign bus_wdata = wdata;

    always @(posedge clk) begin
        if (!rst_n) begin
            bus_req     <= 1'b0;
            issued      <= 1'b0;
            ack_level   <= 1'b0;
            rdata_hold  <= 32'd0;
            status_hold <= 2'd0;
        end else begin
            bus_req <= 1'b0;
            if (!req_seen) begin
                issued    <= 1'b0;
                ack_level <= 1'b0;
            end else begin
                if (!issued) begin
                    bus_req <= 1'b1;
                    issued  <= 1'b1;
                end
                if (issued && bus_ack) begin
                    ack_level   <= 1'b1;
                    rdata_hold  <= bus_rdata;
                    status_hold <= bus_status;
                end
            end
        end
    end

endmodule
