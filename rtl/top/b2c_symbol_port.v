// Symbol port: register, memory and read multiplexer pipeline of one slice's four buffers
module b2c_symbol_port (
    input              clk,
    input              rst_n,
    input              test_mode,
    input              rd_en,
    input      [9:0]   rd_addr,
    input              wr_en,
    input      [9:0]   wr_addr,
    input      [255:0] wr_data,
    output reg [255:0] rd_data
);

    // Cycle 1: registers beside the buffers
    wire [3:0]  buffer_enable;
    wire [3:0]  buffer_write;
    wire [31:0] buffer_address;
    reg [255:0] write_data;
    reg         read_valid;
    reg [1:0]   read_buffer;
    reg         read_blocked;
    wire        write_clk;

    // A read and a write to one buffer in one cycle: the write goes and the read returns zeros
    wire same_buffer = rd_en & wr_en & (rd_addr[9:8] == wr_addr[9:8]);

    genvar buffer;
    generate
        for (buffer = 0; buffer < 4; buffer = buffer + 1) begin : gen_request
            localparam [1:0] BUFFER_ID = buffer;

            reg       enable;
            reg       write;
            reg [7:0] address;

            wire read_hit  = rd_en & (rd_addr[9:8] == BUFFER_ID);
            wire write_hit = wr_en & (wr_addr[9:8] == BUFFER_ID);

            always @(posedge clk) begin
                if (!rst_n) begin
                    enable <= 1'b0;
                    write <= 1'b0;
                    address <= 8'd0;
                end else begin
                    enable <= read_hit | write_hit;
                    write <= write_hit;
                    if (write_hit) begin
                        address <= wr_addr[7:0];
                    end else begin
                        address <= rd_addr[7:0];
                    end
                end
            end

            assign buffer_enable[buffer] = enable;
            assign buffer_write[buffer] = write;
            assign buffer_address[8 * buffer +: 8] = address;
        end
    endgenerate

    b2c_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (wr_en | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        if (!rst_n) begin
            write_data <= 256'd0;
        end else begin
            write_data <= wr_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_buffer <= 2'd0;
            read_blocked <= 1'b0;
        end else begin
            read_valid <= rd_en;
            read_buffer <= rd_addr[9:8];
            read_blocked <= same_buffer;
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
                .write_data (write_data),
                .read_data  (buffer_rdata[256 * buffer +: 256])
            );
        end
    endgenerate

    reg       access_valid;
    reg [1:0] access_buffer;
    reg       access_blocked;

    always @(posedge clk) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_buffer <= 2'd0;
            access_blocked <= 1'b0;
        end else begin
            access_valid <= read_valid;
            access_buffer <= read_buffer;
            access_blocked <= read_blocked;
        end
    end

    // Cycle 3: read register after the four-way multiplexer
    wire read_clk;

    b2c_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (access_valid | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        if (!rst_n) begin
            rd_data <= 256'd0;
        end else if (access_blocked) begin
            rd_data <= 256'd0;
        end else begin
            rd_data <= buffer_rdata[256 * access_buffer +: 256];
        end
    end

endmodule
