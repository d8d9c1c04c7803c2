// Configuration ring node: forwards packets for other hops and serves its own
//
// A packet is eight bytes on consecutive valid cycles. Bytes for another node
// pass through one output register, with the hop count of byte 0 decremented
// while the packet is not done. A packet for this node (hop 0, not done) is
// shifted into a 64-bit register, the access runs locally or through the
// domain's handshake, and the finished packet leaves from the same register.
module b2c_ring_node #(
    parameter [31:0] NODE_ID  = 32'h0000_0000,
    parameter        HAS_LANE = 1
) (
    input             ring_clk,
    input             ring_rst_n,
    input             ring_in_valid,
    input      [7:0]  ring_in_data,
    output reg        ring_out_valid,
    output reg [7:0]  ring_out_data,

    input             core_clk,
    input             core_rst_n,
    output            core_req,
    output            core_write,
    output     [11:0] core_addr,
    output     [31:0] core_wdata,
    input             core_ack,
    input      [31:0] core_rdata,
    input      [1:0]  core_status,

    input             cpri_clk,
    input             cpri_rst_n,
    output            cpri_req,
    output            cpri_write,
    output     [11:0] cpri_addr,
    output     [31:0] cpri_wdata,
    input             cpri_ack,
    input      [31:0] cpri_rdata,
    input      [1:0]  cpri_status,

    input             lane_clk,
    input             lane_rst_n,
    output            lane_req,
    output            lane_write,
    output     [11:0] lane_addr,
    output     [31:0] lane_wdata,
    input             lane_ack,
    input      [31:0] lane_rdata,
    input      [1:0]  lane_status
);

    localparam STATUS_OK       = 2'd0;
    localparam STATUS_REFUSED  = 2'd1;
    localparam STATUS_TIMEOUT  = 2'd2;
    localparam STATUS_NO_REG   = 2'd3;

    localparam STATE_IDLE   = 2'd0;
    localparam STATE_ACCESS = 2'd1;
    localparam STATE_WAIT   = 2'd2;
    localparam STATE_SEND   = 2'd3;

    reg [2:0]  byte_index;
    reg        own_rx;
    reg        capture_rx;
    reg [63:0] packet;
    reg [1:0]  state;
    reg [5:0]  timer;
    reg [2:0]  send_count;
    reg [2:0]  domain_start;
    reg        cancel;

    wire        header_byte  = ring_in_valid && byte_index == 3'd0;
    wire [3:0]  in_hop       = ring_in_data[7:4];
    wire        in_done      = ring_in_data[3];
    wire        for_us       = header_byte && in_hop == 4'd0 && !in_done;
    wire        own_byte     = ring_in_valid && (own_rx || for_us);
    wire        capture_byte = ring_in_valid && (capture_rx || (for_us && state == STATE_IDLE));
    wire        last_capture = capture_byte && byte_index == 3'd7;

    wire        pkt_write    = packet[56];
    wire [3:0]  pkt_domain   = packet[55:52];
    wire [11:0] pkt_addr     = packet[51:40];
    wire [31:0] pkt_data     = packet[39:8];

    wire        core_done;
    wire        cpri_done;
    wire        lane_done;
    wire [31:0] core_result;
    wire [31:0] cpri_result;
    wire [31:0] lane_result;
    wire [1:0]  core_result_status;
    wire [1:0]  cpri_result_status;
    wire [1:0]  lane_result_status;

    // Byte position within a packet. A gap in ring_in_valid ends a partial
    // packet, and a packet for this node that arrives while it still holds
    // one is taken off the ring and lost.
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            byte_index <= 3'd0;
            own_rx     <= 1'b0;
            capture_rx <= 1'b0;
        end else if (!ring_in_valid) begin
            byte_index <= 3'd0;
            own_rx     <= 1'b0;
            capture_rx <= 1'b0;
        end else begin
            byte_index <= byte_index + 3'd1;
            if (for_us) begin
                own_rx     <= 1'b1;
                capture_rx <= state == STATE_IDLE;
            end else if (byte_index == 3'd7) begin
                own_rx     <= 1'b0;
                capture_rx <= 1'b0;
            end
        end
    end

    // Access and reply
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            packet       <= 64'd0;
            state        <= STATE_IDLE;
            timer        <= 6'd0;
            send_count   <= 3'd0;
            domain_start <= 3'd0;
            cancel       <= 1'b0;
        end else begin
            domain_start <= 3'd0;
            cancel       <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (capture_byte) begin
                        packet <= {packet[55:0], ring_in_data};
                    end
                    if (last_capture) begin
                        state <= STATE_ACCESS;
                    end
                end
                STATE_ACCESS: begin
                    timer <= 6'd0;
                    case (pkt_domain)
                        4'd0: begin
                            state <= STATE_SEND;
                            if (pkt_addr != 12'h000) begin
                                packet[63:56] <= {4'h0, 1'b1, STATUS_NO_REG, pkt_write};
                            end else if (pkt_write) begin
                                packet[63:56] <= {4'h0, 1'b1, STATUS_REFUSED, pkt_write};
                            end else begin
                                packet[63:56] <= {4'h0, 1'b1, STATUS_OK, pkt_write};
                                packet[39:8]  <= NODE_ID;
                            end
                        end
                        4'd1: begin
                            state           <= STATE_WAIT;
                            domain_start[0] <= 1'b1;
                        end
                        4'd2: begin
                            state           <= STATE_WAIT;
                            domain_start[1] <= 1'b1;
                        end
                        4'd3: begin
                            if (HAS_LANE != 0) begin
                                state           <= STATE_WAIT;
                                domain_start[2] <= 1'b1;
                            end else begin
                                state         <= STATE_SEND;
                                packet[63:56] <= {4'h0, 1'b1, STATUS_NO_REG, pkt_write};
                            end
                        end
                        default: begin
                            state         <= STATE_SEND;
                            packet[63:56] <= {4'h0, 1'b1, STATUS_NO_REG, pkt_write};
                        end
                    endcase
                end
                STATE_WAIT: begin
                    timer <= timer + 6'd1;
                    if (core_done) begin
                        state         <= STATE_SEND;
                        packet[63:56] <= {4'h0, 1'b1, core_result_status, pkt_write};
                        if (!pkt_write) begin
                            packet[39:8] <= core_result;
                        end
                    end else if (cpri_done) begin
                        state         <= STATE_SEND;
                        packet[63:56] <= {4'h0, 1'b1, cpri_result_status, pkt_write};
                        if (!pkt_write) begin
                            packet[39:8] <= cpri_result;
                        end
                    end else if (lane_done) begin
                        state         <= STATE_SEND;
                        packet[63:56] <= {4'h0, 1'b1, lane_result_status, pkt_write};
                        if (!pkt_write) begin
                            packet[39:8] <= lane_result;
                        end
                    end else if (timer == 6'd63) begin
                        state         <= STATE_SEND;
                        cancel        <= 1'b1;
                        packet[63:56] <= {4'h0, 1'b1, STATUS_TIMEOUT, pkt_write};
                    end
                end
                default: begin
                    packet     <= {packet[55:0], 8'h00};
                    send_count <= send_count + 3'd1;
                    if (send_count == 3'd7) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // Ring output: own reply first, else the forwarded byte
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'h00;
        end else if (state == STATE_SEND) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= packet[63:56];
        end else if (ring_in_valid && !own_byte) begin
            ring_out_valid <= 1'b1;
            if (header_byte && !in_done) begin
                ring_out_data <= {in_hop - 4'd1, ring_in_data[3:0]};
            end else begin
                ring_out_data <= ring_in_data;
            end
        end else begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'h00;
        end
    end

    // Domain handshakes
    b2c_cdc_handshake u_core_handshake (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .start      (domain_start[0]),
        .cancel     (cancel),
        .write      (pkt_write),
        .addr       (pkt_addr),
        .wdata      (pkt_data),
        .done       (core_done),
        .rdata      (core_result),
        .status     (core_result_status),
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .bus_req    (core_req),
        .bus_write  (core_write),
        .bus_addr   (core_addr),
        .bus_wdata  (core_wdata),
        .bus_ack    (core_ack),
        .bus_rdata  (core_rdata),
        .bus_status (core_status)
    );

    b2c_cdc_handshake u_cpri_handshake (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .start      (domain_start[1]),
        .cancel     (cancel),
        .write      (pkt_write),
        .addr       (pkt_addr),
        .wdata      (pkt_data),
        .done       (cpri_done),
        .rdata      (cpri_result),
        .status     (cpri_result_status),
        .clk        (cpri_clk),
        .rst_n      (cpri_rst_n),
        .bus_req    (cpri_req),
        .bus_write  (cpri_write),
        .bus_addr   (cpri_addr),
        .bus_wdata  (cpri_wdata),
        .bus_ack    (cpri_ack),
        .bus_rdata  (cpri_rdata),
        .bus_status (cpri_status)
    );

    generate
        if (HAS_LANE != 0) begin : g_lane
            b2c_cdc_handshake u_lane_handshake (
                .ring_clk   (ring_clk),
                .ring_rst_n (ring_rst_n),
                .start      (domain_start[2]),
                .cancel     (cancel),
                .write      (pkt_write),
                .addr       (pkt_addr),
                .wdata      (pkt_data),
                .done       (lane_done),
                .rdata      (lane_result),
                .status     (lane_result_status),
                .clk        (lane_clk),
                .rst_n      (lane_rst_n),
                .bus_req    (lane_req),
                .bus_write  (lane_write),
                .bus_addr   (lane_addr),
                .bus_wdata  (lane_wdata),
                .bus_ack    (lane_ack),
                .bus_rdata  (lane_rdata),
                .bus_status (lane_status)
            );
        end else begin : g_no_lane
            assign lane_done          = 1'b0;
            assign lane_result        = 32'd0;
            assign lane_result_status = 2'd0;
            assign lane_req           = 1'b0;
            assign lane_write         = 1'b0;
            assign lane_addr          = 12'h000;
            assign lane_wdata         = 32'd0;

            wire unused_lane = lane_clk | lane_rst_n | lane_ack | domain_start[2]
                             | (|lane_rdata) | (|lane_status);
        end
    endgenerate

endmodule
