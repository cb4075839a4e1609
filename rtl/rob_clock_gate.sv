// ----------------------------------------------------------------------------
// rob_clock_gate.sv
// Integrated clock gate of the core domain
// ----------------------------------------------------------------------------

module rob_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic gate_enable;

  // The gate stays open during reset so that the registers behind it see
  // their synchronous reset.
  assign gate_enable = enable | ~rst_n;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
