// Stand-in netlist: the check must stop at its inputs before reading it
module b2c_top (
    input core_clk
);
endmodule
