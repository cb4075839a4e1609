// ----------------------------------------------------------------------------
// rob_slice.v
// Stitched slice netlist with a register left off chain 0
// ----------------------------------------------------------------------------

module rob_slice (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;

 // chain 0: f1 takes its scan input from f0 but drives nothing
 SDFHx1_ASAP7_75t_L f0 (.QN(q0), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
 SDFHx1_ASAP7_75t_L f1 (.QN(q1), .D(1'b0), .SE(scan_en), .SI(q0), .CLK(clk));
 SDFHx1_ASAP7_75t_L f2 (.QN(q2), .D(1'b0), .SE(scan_en), .SI(q0), .CLK(clk));
 BUFx2_ASAP7_75t_R out0 (.Y(scan_out[0]), .A(q2));

 SDFHx1_ASAP7_75t_L f3 (.QN(q3), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
 SDFHx2_ASAP7_75t_SL f4 (.QN(q4), .D(1'b0), .SE(scan_en), .SI(q3), .CLK(clk));
 SDFHx1_ASAP7_75t_R f5 (.QN(q5), .D(1'b0), .SE(scan_en), .SI(q4), .CLK(clk));
 INVx1_ASAP7_75t_L out1 (.Y(scan_out[1]), .A(q5));
endmodule
