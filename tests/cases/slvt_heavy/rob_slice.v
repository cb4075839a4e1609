// ----------------------------------------------------------------------------
// rob_slice.v
// Slice netlist with three SLVT cells in five
// ----------------------------------------------------------------------------

module rob_slice (clk, a, y);
 input clk;
 input a;
 output y;

 wire n0;
 wire n1;
 wire n2;
 wire n3;

 INVx1_ASAP7_75t_SL u0 (.Y(n0), .A(a));
 INVx1_ASAP7_75t_SL u1 (.Y(n1), .A(n0));
 BUFx2_ASAP7_75t_SL u2 (.Y(n2), .A(n1));
 BUFx2_ASAP7_75t_L u3 (.Y(n3), .A(n2));
 DFFHQNx1_ASAP7_75t_L r0 (.QN(y), .D(n3), .CLK(clk));
 TAPCELL_ASAP7_75t_R tap0 ();
endmodule
