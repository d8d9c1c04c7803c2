// Slice core-domain registers: ANTENNA, VECTORS, STARVED, SLOTS
module b2c_slice_regs (
    input             clk,
    input             rst_n,
    input             vector_seen,
    input             symbol_starved,
    input             slot_seen,
    output reg [2:0]  antenna,

    input             reg_req,
    input             reg_write,
    input      [11:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ack,
    output reg [31:0] reg_rdata,
    output reg [1:0]  reg_status
);

    reg [31:0] vectors;
    reg [31:0] starved;
    reg [31:0] slots;

    // ANTENNA keeps the low three bits of a write
    wire unused_wdata = |reg_wdata[31:3];

    // VECTORS wraps, the other counters saturate
    always @(posedge clk) begin
        if (!rst_n) begin
            vectors <= 32'd0;
            starved <= 32'd0;
            slots   <= 32'd0;
        end else begin
            if (vector_seen) begin
                vectors <= vectors + 32'd1;
            end
            if (symbol_starved && starved != 32'hffff_ffff) begin
                starved <= starved + 32'd1;
            end
            if (slot_seen && slots != 32'hffff_ffff) begin
                slots <= slots + 32'd1;
            end
        end
    end

    // Register bus
    always @(posedge clk) begin
        if (!rst_n) begin
            antenna    <= 3'd0;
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
                        if (reg_write) begin
                            antenna <= reg_wdata[2:0];
                        end else begin
                            reg_rdata <= {29'd0, antenna};
                        end
                    end
                    12'h004: begin
                        if (reg_write) begin
                            reg_status <= 2'd1;
                        end else begin
                            reg_rdata <= vectors;
                        end
                    end
                    12'h008: begin
                        if (reg_write) begin
                            reg_status <= 2'd1;
                        end else begin
                            reg_rdata <= starved;
                        end
                    end
                    12'h00c: begin
                        if (reg_write) begin
                            reg_status <= 2'd1;
                        end else begin
                            reg_rdata <= slots;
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
