// Synchronized reset to the slices and the top through two register stages of its own domain
module b2c_reset_stages #(
    parameter COPIES = 9
) (
    input               clk,
    input               rst_sync_n,
    output [COPIES-1:0] rst_n
);

    reg              centre;
    reg [COPIES-1:0] copies;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            centre <= 1'b0;
            copies <= {COPIES{1'b0}};
        end else begin
            centre <= 1'b1;
            copies <= {COPIES{centre}};
        end
    end

    assign rst_n = copies;

endmodule
