// ----------------------------------------------------------------------------
// ICGx2_ASAP7_75t_L.sv
// Simulation model of the ASAP7 clock-gate cell
// ----------------------------------------------------------------------------

// The kit ships a model of this cell for one threshold flavour only, so the
// project's simulations outside sign-off take this one. It follows the
// Liberty function: a latch open while CLK is low, ANDed with CLK.
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_enable;

  always_latch begin
    if (!CLK) begin
      open_enable = ENA | SE;
    end
  end

  assign GCLK = CLK & open_enable;

endmodule
