// Broadcast pipeline: release register to the slice edges in three stages
//
// The data stages alternate in polarity: the centre and edge registers hold the
// complement. The library's flops have only a QN output, so each stage then
// takes the previous one's QN and the edge drives the slices from its QN,
// with no inverter on any of the 273 bits.
module b2c_broadcast (
    input              clk,
    input              rst_n,
    input              test_mode,
    input              release_valid,
    input              release_kind,
    input      [15:0]  release_tag,
    input      [255:0] release_data,
    output     [7:0]   bcast_valid,
    output     [7:0]   bcast_kind,
    output     [127:0] bcast_tag,
    output     [2047:0] bcast_data
);

    // Stage 1: die centre
    reg         centre_valid;
    reg         centre_kind;
    reg [15:0]  centre_tag;
    reg [255:0] centre_data;
    wire        centre_clk;

    b2c_clock_gate u_centre_gate (
        .clk         (clk),
        .enable      (release_valid),
        .test_enable (test_mode),
        .gated_clk   (centre_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            centre_valid <= 1'b0;
        end else begin
            centre_valid <= release_valid;
        end
    end

    always @(posedge centre_clk) begin
        centre_kind <= ~release_kind;
        centre_tag <= ~release_tag;
        centre_data <= ~release_data;
    end

    // Stage 2: one copy for each half of the slice row
    wire [1:0]   half_valid;
    wire [1:0]   half_kind;
    wire [31:0]  half_tag;
    wire [511:0] half_data;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : gen_half
            reg         valid;
            reg         kind;
            reg [15:0]  tag;
            reg [255:0] data;
            wire        gated_clk;

            b2c_clock_gate u_gate (
                .clk         (clk),
                .enable      (centre_valid),
                .test_enable (test_mode),
                .gated_clk   (gated_clk)
            );

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                end else begin
                    valid <= centre_valid;
                end
            end

            always @(posedge gated_clk) begin
                kind <= ~centre_kind;
                tag <= ~centre_tag;
                data <= ~centre_data;
            end

            assign half_valid[half] = valid;
            assign half_kind[half] = kind;
            assign half_tag[16 * half +: 16] = tag;
            assign half_data[256 * half +: 256] = data;
        end
    endgenerate

    // Stage 3: one copy at the edge of each slice pair
    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : gen_edge
            reg         valid;
            reg         kind;
            reg [15:0]  tag;
            reg [255:0] data;
            wire        gated_clk;

            b2c_clock_gate u_gate (
                .clk         (clk),
                .enable      (half_valid[pair / 2]),
                .test_enable (test_mode),
                .gated_clk   (gated_clk)
            );

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                end else begin
                    valid <= half_valid[pair / 2];
                end
            end

            always @(posedge gated_clk) begin
                kind <= ~half_kind[pair / 2];
                tag <= ~half_tag[16 * (pair / 2) +: 16];
                data <= ~half_data[256 * (pair / 2) +: 256];
            end

            assign bcast_valid[2 * pair +: 2] = {2{valid}};
            assign bcast_kind[2 * pair +: 2] = {2{~kind}};
            assign bcast_tag[32 * pair +: 32] = {2{~tag}};
            assign bcast_data[512 * pair +: 512] = {2{~data}};
        end
    endgenerate

endmodule
