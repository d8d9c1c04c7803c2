tb/b2c_tb_pkg.sv
tb/b2c_slice_tb.sv
