// Corner turn of 8 x 8 samples for a stream of eight-sample groups.
// Each shift takes one group in and gives one group out. After a block of eight
// shifts the array holds that block, and the next eight shifts give it back
// transposed (group g holds sample g of the eight groups, in arrival order)
// while they take the next block in. The shift direction alternates by block,
// so a block is read out along the direction it was not written in.
module b2c_ifft_corner (
    input          clk,
    input          rst_n,
    input          shift,
    input  [255:0] fill_group,
    output [255:0] drain_group
);

    reg [2047:0] cells;
    reg          vertical;
    reg [2:0]    count;

    // Column 0 in horizontal blocks, row 0 in vertical ones
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : gen_drain
            assign drain_group[32 * lane + 31:32 * lane] = vertical ? cells[32 * lane +: 32] : cells[256 * lane +: 32];
        end
    endgenerate

    // Cell (row, column) at index 8 row + column
    reg [2047:0] shifted;

    integer row;
    integer column;

    always @(*) begin
        for (row = 0; row < 8; row = row + 1) begin
            for (column = 0; column < 8; column = column + 1) begin
                if (vertical) begin
                    if (row == 7) begin
                        shifted[32 * (8 * row + column) +: 32] = fill_group[32 * column +: 32];
                    end else begin
                        shifted[32 * (8 * row + column) +: 32] = cells[32 * (8 * row + column + 8) +: 32];
                    end
                end else begin
                    if (column == 7) begin
                        shifted[32 * (8 * row + column) +: 32] = fill_group[32 * row +: 32];
                    end else begin
                        shifted[32 * (8 * row + column) +: 32] = cells[32 * (8 * row + column + 1) +: 32];
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cells <= 2048'd0;
        end else if (shift) begin
            cells <= shifted;
        end
    end

    // Direction of the block in flight
    always @(posedge clk) begin
        if (!rst_n) begin
            vertical <= 1'b0;
            count <= 3'd0;
        end else if (shift) begin
            count <= count + 3'd1;
            if (count == 3'd7) begin
                vertical <= ~vertical;
            end
        end
    end

endmodule
