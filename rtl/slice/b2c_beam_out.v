// Beam output: one deskew word or frame end a core cycle from the ingress FIFO
module b2c_beam_out (
    input              core_clk,
    input              core_rst_n,
    input              test_mode,
    input              rd_valid,
    output             rd_pop,
    input              rd_end,
    input              rd_fcs_ok,
    input      [1:0]   rd_pairs,
    input      [15:0]  rd_tag,
    input      [127:0] rd_data,
    input              rd_lane_flush,

    output reg         beam_valid,
    output reg [63:0]  beam_data,
    output reg [15:0]  beam_tag,
    output reg         beam_end,
    output reg         beam_fcs_ok
);

    reg        second_valid;
    reg [63:0] second_data;
    reg [15:0] second_tag;
    reg        frame_open;
    wire       beam_clk;
    wire       second_clk;

    assign rd_pop = ~second_valid & rd_valid;

    wire send_end = rd_pop & rd_end;
    wire send_first = rd_pop & ~rd_end;
    wire load_second = send_first & (rd_pairs == 2'd2);

    // Flow
    // A lane reset flushes the FIFO under a frame that has already sent words,
    // so we close that frame with a failed FCS and the top clears its words.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            beam_valid <= 1'b0;
            beam_end <= 1'b0;
            beam_fcs_ok <= 1'b0;
            second_valid <= 1'b0;
            frame_open <= 1'b0;
        end else if (rd_lane_flush) begin
            beam_valid <= 1'b0;
            beam_end <= frame_open;
            beam_fcs_ok <= 1'b0;
            second_valid <= 1'b0;
            frame_open <= 1'b0;
        end else begin
            beam_valid <= second_valid | send_first;
            beam_end <= send_end;
            beam_fcs_ok <= send_end & rd_fcs_ok;
            second_valid <= load_second;
            frame_open <= (frame_open | send_first) & ~send_end;
        end
    end

    // Words
    b2c_clock_gate u_beam_gate (
        .clk         (core_clk),
        .enable      (second_valid | send_first | ~core_rst_n),
        .test_enable (test_mode),
        .gated_clk   (beam_clk)
    );

    always @(posedge beam_clk) begin
        if (!core_rst_n) begin
            beam_data <= 64'd0;
            beam_tag <= 16'd0;
        end else if (second_valid) begin
            beam_data <= second_data;
            beam_tag <= second_tag;
        end else begin
            beam_data <= rd_data[63:0];
            beam_tag <= rd_tag;
        end
    end

    b2c_clock_gate u_second_gate (
        .clk         (core_clk),
        .enable      (load_second | ~core_rst_n),
        .test_enable (test_mode),
        .gated_clk   (second_clk)
    );

    always @(posedge second_clk) begin
        if (!core_rst_n) begin
            second_data <= 64'd0;
            second_tag <= 16'd0;
        end else begin
            second_data <= rd_data[127:64];
            second_tag <= {rd_tag[15:12], rd_tag[11:0] + 12'd2};
        end
    end

endmodule
