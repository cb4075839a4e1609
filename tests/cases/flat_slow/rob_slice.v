// ----------------------------------------------------------------------------
// rob_slice.v
// Slice netlist with one window register behind a slow clock
// ----------------------------------------------------------------------------

module rob_slice (clk, win_valid);
 input clk;
 output [2:0] win_valid;

 wire c0;
 wire c1;
 wire c2;
 wire c3;
 wire c4;
 wire c5;
 wire c6;
 wire c7;
 wire c8;
 wire c9;
 wire q;

 // clock path: ten hold buffers ahead of the window register
 HB4xp67_ASAP7_75t_R clock0 (.Y(c0), .A(clk));
 HB4xp67_ASAP7_75t_R clock1 (.Y(c1), .A(c0));
 HB4xp67_ASAP7_75t_R clock2 (.Y(c2), .A(c1));
 HB4xp67_ASAP7_75t_R clock3 (.Y(c3), .A(c2));
 HB4xp67_ASAP7_75t_R clock4 (.Y(c4), .A(c3));
 HB4xp67_ASAP7_75t_R clock5 (.Y(c5), .A(c4));
 HB4xp67_ASAP7_75t_R clock6 (.Y(c6), .A(c5));
 HB4xp67_ASAP7_75t_R clock7 (.Y(c7), .A(c6));
 HB4xp67_ASAP7_75t_R clock8 (.Y(c8), .A(c7));
 HB4xp67_ASAP7_75t_R clock9 (.Y(c9), .A(c8));
 DFFHQNx1_ASAP7_75t_L \u_window.summary_valid  (.QN(q), .D(q), .CLK(c9));
 BUFx2_ASAP7_75t_L out0 (.Y(win_valid[0]), .A(q));
 TIELOx1_ASAP7_75t_L tie1 (.L(win_valid[1]));
 TIELOx1_ASAP7_75t_L tie2 (.L(win_valid[2]));
endmodule
