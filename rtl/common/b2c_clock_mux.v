// Clock root mux: scan clock in test mode
module b2c_clock_mux (
    input  functional_clk,
    input  scan_clk,
    input  test_mode,
    output clk_out
);

    assign clk_out = test_mode ? scan_clk : functional_clk;

endmodule
