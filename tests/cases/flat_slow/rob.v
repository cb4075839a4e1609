// ----------------------------------------------------------------------------
// rob.v
// Top netlist whose next-head path is a chain of hold buffers
// ----------------------------------------------------------------------------

module rob (clk);
 input clk;

 wire [2:0] win_valid;
 wire d0;
 wire d1;
 wire d2;
 wire d3;
 wire d4;
 wire d5;
 wire d6;
 wire d7;
 wire d8;
 wire d9;
 wire q;

 rob_slice u_slice_0 (.clk(clk), .win_valid(win_valid));

 // loop path: ten hold buffers from the window to the head
 HB4xp67_ASAP7_75t_R loop0 (.Y(d0), .A(win_valid[0]));
 HB4xp67_ASAP7_75t_R loop1 (.Y(d1), .A(d0));
 HB4xp67_ASAP7_75t_R loop2 (.Y(d2), .A(d1));
 HB4xp67_ASAP7_75t_R loop3 (.Y(d3), .A(d2));
 HB4xp67_ASAP7_75t_R loop4 (.Y(d4), .A(d3));
 HB4xp67_ASAP7_75t_R loop5 (.Y(d5), .A(d4));
 HB4xp67_ASAP7_75t_R loop6 (.Y(d6), .A(d5));
 HB4xp67_ASAP7_75t_R loop7 (.Y(d7), .A(d6));
 HB4xp67_ASAP7_75t_R loop8 (.Y(d8), .A(d7));
 HB4xp67_ASAP7_75t_R loop9 (.Y(d9), .A(d8));
 DFFHQNx1_ASAP7_75t_L \u_pointers.head[0]  (.QN(q), .D(d9), .CLK(clk));
endmodule
