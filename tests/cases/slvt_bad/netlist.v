// Hand-written netlist with 3 SLVT cells among 10 logic cells (30%)
module b2c_slice (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
 NAND2xp33_ASAP7_75t_SL u_nand0 (.A(n1), .B(b), .Y(n2));
 BUFx2_ASAP7_75t_SL u_buf0 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_L u_inv1 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_R u_inv2 (.A(n4), .Y(n5));
 NOR2xp33_ASAP7_75t_R u_nor0 (.A(n5), .B(a), .Y(n6));
 BUFx2_ASAP7_75t_L u_buf1 (.A(n6), .Y(n7));
 AND2x2_ASAP7_75t_R u_and0 (.A(n7), .B(b), .Y(n8));
 DFFHQNx1_ASAP7_75t_L \state_q[0]$_DFF_P_  (.CLK(clk), .D(n8), .QN(n9));
 INVx1_ASAP7_75t_R u_inv3 (.A(n9), .Y(y));
 TAPCELL_ASAP7_75t_L u_tap0 ();
 DECAPx2_ASAP7_75t_R u_decap0 ();
 FILLER_ASAP7_75t_L u_fill0 ();
 fakeram_256x64 u_ram ();
endmodule
