// Symbol-port read checks, read by simulation only and bound into b2c_symbol_port
//
// A shadow of the four buffers follows the write port. A read returns, on
// rd_data 3 cycles after its address (the slice's data register is the fourth),
// the word last written to that address in an earlier cycle, or zeros when a
// write to the same buffer comes in the same cycle. Words not written since the
// last core reset are not checked.
module b2c_symbol_port_checks (
    input         clk,
    input         rst_n,
    input         rd_en,
    input [9:0]   rd_addr,
    input         wr_en,
    input [9:0]   wr_addr,
    input [255:0] wr_data,
    input [255:0] rd_data
);

    reg [255:0]  shadow [0:1023];
    reg [1023:0] written;
    reg [3:1]    check;
    reg [255:0]  expected [1:3];

    wire blocked = rd_en & wr_en & (rd_addr[9:8] == wr_addr[9:8]);

    always @(posedge clk) begin
        if (!rst_n) begin
            written <= 1024'd0;
        end else if (wr_en) begin
            written[wr_addr] <= 1'b1;
        end
        if (wr_en) begin
            shadow[wr_addr] <= wr_data;
        end
        check <= {check[2:1], rst_n & rd_en & (blocked | written[rd_addr])};
        expected[1] <= blocked ? 256'd0 : shadow[rd_addr];
        expected[2] <= expected[1];
        expected[3] <= expected[2];
    end

    read_after_three : assert property (@(posedge clk) disable iff (!rst_n)
        check[3] |-> rd_data == expected[3]);

    // The slice's scheduler must never read and write one buffer in a cycle,
    // since the top answers such a read with zeros.
    no_blocked_read : assert property (@(posedge clk) disable iff (!rst_n)
        !blocked);

endmodule

bind b2c_symbol_port b2c_symbol_port_checks u_checks (.*);
