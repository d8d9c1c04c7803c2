// Synchronized reset of one domain, spread over the die in three register stages
//
// The synchronizer sits by its pin on the west edge, and a unit can lie 800 um
// away, so the reset takes three stages: one entry register, one register for
// each quarter of the die, and one register for each unit that it resets. The
// depth is equal for every copy, so all units leave reset in the same cycle.
// QUARTER gives each copy's quarter, two bits a copy.
module b2c_reset_stages #(
    parameter COPIES = 9,
    parameter [2*COPIES-1:0] QUARTER = {2*COPIES{1'b0}}
) (
    input               clk,
    input               rst_sync_n,
    output [COPIES-1:0] rst_n
);

    reg              entry;
    reg [3:0]        quarter;
    reg [COPIES-1:0] copies;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            entry <= 1'b0;
            quarter <= 4'd0;
        end else begin
            entry <= 1'b1;
            quarter <= {4{entry}};
        end
    end

    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : gen_copy
            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    copies[copy] <= 1'b0;
                end else begin
                    copies[copy] <= quarter[QUARTER[2 * copy +: 2]];
                end
            end
        end
    endgenerate

    assign rst_n = copies;

endmodule
