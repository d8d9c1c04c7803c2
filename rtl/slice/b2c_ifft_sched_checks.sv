// Input queue and read-modify-write checks, read by simulation only and bound into b2c_ifft_sched
module b2c_ifft_sched_checks (
    input       clk,
    input       rst_n,
    input       sample_ok,
    input [2:0] queue_count,
    input       input_read_now,
    input [9:0] issue_address
);

    // Input reads of the last five cycles, whose writes are still to come
    reg [5:1] recent_read;
    reg [9:0] recent_address [1:5];

    integer age;

    always @(posedge clk) begin
        if (!rst_n) begin
            recent_read <= 5'd0;
        end else begin
            recent_read <= {recent_read[4:1], input_read_now};
        end
        recent_address[1] <= issue_address;
        for (age = 2; age <= 5; age = age + 1) begin
            recent_address[age] <= recent_address[age - 1];
        end
    end

    reg word_pending;

    always @(*) begin
        word_pending = 1'b0;
        for (age = 1; age <= 5; age = age + 1) begin
            if (recent_read[age] && recent_address[age] == issue_address) begin
                word_pending = 1'b1;
            end
        end
    end

    // Samples of a symbol come in subcarrier order at the spacing that the
    // multipliers allow, so the queue always has room.
    no_lost_sample : assert property (@(posedge clk) disable iff (!rst_n)
        sample_ok |-> queue_count != 3'd4);

    // A read must come after the write of an earlier sample to the same word,
    // or it would merge into the stale word.
    no_stale_word : assert property (@(posedge clk) disable iff (!rst_n)
        input_read_now |-> !word_pending);

endmodule

bind b2c_ifft_sched b2c_ifft_sched_checks u_checks (.*);
