// ----------------------------------------------------------------------------
// rob.v
// Top netlist of two slices and LVT cells
// ----------------------------------------------------------------------------

module rob (clk, a, y);
 input clk;
 input a;
 output y;

 wire n0;
 wire n1;

 rob_slice u_slice_0 (.clk(clk), .a(a), .y(n0));
 rob_slice u_slice_1 (.clk(clk), .a(n0), .y(n1));
 BUFx2_ASAP7_75t_L u0 (.Y(y), .A(n1));
endmodule
