// Broadcast latency checks, read by simulation only and bound into b2c_broadcast
module b2c_broadcast_checks (
    input          clk,
    input          rst_n,
    input          release_valid,
    input          release_kind,
    input [15:0]   release_tag,
    input [255:0]  release_data,
    input [7:0]    bcast_valid,
    input [7:0]    bcast_kind,
    input [127:0]  bcast_tag,
    input [2047:0] bcast_data
);

    // Every slice's port carries the release register of 3 cycles before, and its input register is the fourth stage
    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : gen_slice
            valid_after_three : assert property (@(posedge clk) disable iff (!rst_n)
                bcast_valid[slice] == $past(release_valid, 3));

            transfer_after_three : assert property (@(posedge clk) disable iff (!rst_n)
                bcast_valid[slice] |-> {bcast_kind[slice], bcast_tag[16 * slice +: 16], bcast_data[256 * slice +: 256]}
                                       == $past({release_kind, release_tag, release_data}, 3));
        end
    endgenerate

endmodule

bind b2c_broadcast b2c_broadcast_checks u_checks (.*);
