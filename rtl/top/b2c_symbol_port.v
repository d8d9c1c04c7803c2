// Symbol port: register, memory and read multiplexer pipeline of one slice's four buffers
//
// The buffers hold every word complemented. The library's flops have only a QN
// output, so the write register feeds the buffers from its QN, the read
// register keeps the complement and drives the slice from its QN, and neither
// 256-bit register needs an inverter. The request registers beside the buffers
// keep the complement of their request for the same reason.
module b2c_symbol_port (
    input              clk,
    input              rst_n,
    input              test_mode,
    input              rd_en,
    input      [9:0]   rd_addr,
    input              wr_en,
    input      [9:0]   wr_addr,
    input      [255:0] wr_data,
    output     [255:0] rd_data
);

    // Cycle 1: registers beside the buffers
    wire [3:0]  buffer_enable;
    wire [3:0]  buffer_write;
    wire [31:0] buffer_address;
    wire [3:0]  read_hit;
    reg [255:0] write_data;
    reg         read_valid;
    reg [3:0]   read_select;
    wire        write_clk;

    // A read and a write to one buffer in one cycle: the write goes and the read returns zeros
    wire same_buffer = rd_en & wr_en & (rd_addr[9:8] == wr_addr[9:8]);

    genvar buffer;
    generate
        for (buffer = 0; buffer < 4; buffer = buffer + 1) begin : gen_request
            localparam [1:0] BUFFER_ID = buffer;

            reg       idle;
            reg       reading;
            reg [7:0] address_complement;

            wire write_hit = wr_en & (wr_addr[9:8] == BUFFER_ID);

            assign read_hit[buffer] = rd_en & (rd_addr[9:8] == BUFFER_ID);

            always @(posedge clk) begin
                if (!rst_n) begin
                    idle <= 1'b1;
                    reading <= 1'b1;
                end else begin
                    idle <= ~(read_hit[buffer] | write_hit);
                    reading <= ~write_hit;
                end
            end

            always @(posedge clk) begin
                if (write_hit) begin
                    address_complement <= ~wr_addr[7:0];
                end else begin
                    address_complement <= ~rd_addr[7:0];
                end
            end

            assign buffer_enable[buffer] = ~idle;
            assign buffer_write[buffer] = ~reading;
            assign buffer_address[8 * buffer +: 8] = ~address_complement;
        end
    endgenerate

    b2c_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (wr_en),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_data <= wr_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_select <= 4'd0;
        end else begin
            read_valid <= rd_en;
            read_select <= same_buffer ? 4'd0 : read_hit;
        end
    end

    // Cycle 2: buffer access
    wire [1023:0] buffer_rdata;

    generate
        for (buffer = 0; buffer < 4; buffer = buffer + 1) begin : gen_buffer
            b2c_sram_256x256 u_sram (
                .clk        (clk),
                .enable     (buffer_enable[buffer]),
                .write      (buffer_write[buffer]),
                .address    (buffer_address[8 * buffer +: 8]),
                .write_data (~write_data),
                .read_data  (buffer_rdata[256 * buffer +: 256])
            );
        end
    endgenerate

    reg access_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= read_valid;
        end
    end

    // Cycle 3: read register after the four-way multiplexer
    //
    // A blocked read selects no buffer and loads all ones, which the slice sees as zeros.
    wire read_clk;

    b2c_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (access_valid),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    // Each quarter of the word has its own copy of the select, because one
    // register for all 256 bits was buffered into a chain longer than the cycle.
    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : gen_quarter
            reg [3:0] access_select;

            always @(posedge clk) begin
                if (!rst_n) begin
                    access_select <= 4'd0;
                end else begin
                    access_select <= read_select;
                end
            end

            wire blocked = (access_select == 4'd0);

            reg [63:0] read_complement;

            always @(posedge read_clk) begin
                read_complement <= ({64{access_select[0]}} & buffer_rdata[64 * quarter +: 64])
                                 | ({64{access_select[1]}} & buffer_rdata[256 + 64 * quarter +: 64])
                                 | ({64{access_select[2]}} & buffer_rdata[512 + 64 * quarter +: 64])
                                 | ({64{access_select[3]}} & buffer_rdata[768 + 64 * quarter +: 64])
                                 | {64{blocked}};
            end

            assign rd_data[64 * quarter +: 64] = ~read_complement;
        end
    endgenerate

endmodule
