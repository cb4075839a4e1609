// ----------------------------------------------------------------------------
// rob_flush_mask.sv
// Mask of the groups younger than a split
// ----------------------------------------------------------------------------

module rob_flush_mask
  import rob_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              split_valid,
  input  logic [IDX_W-1:0]  split_group,
  input  logic [IDX_W-1:0]  tail,

  output logic [GROUPS-1:0] flush_mask
);

  logic              wrap;
  logic [GROUPS-1:0] younger;
  logic              mask_clk;

  // ==========================================================================
  // Range ends
  // ==========================================================================

  // In the cycle after a split the tail is not yet reset. It may also
  // count a group accepted in the decision cycle, whose index holds no
  // valid group, so clearing it is harmless. Equal ends mean a full ROB,
  // where every group but the split one is younger.
  assign wrap = split_group >= tail;

  // ==========================================================================
  // Range decode
  // ==========================================================================

  always_comb begin
    logic above_split;
    logic below_tail;

    for (int g = 0; g < GROUPS; g++) begin
      above_split = IDX_W'(g) > split_group;
      below_tail  = IDX_W'(g) < tail;
      younger[g]  = wrap ? (above_split | below_tail) : (above_split & below_tail);
    end
  end

  // ==========================================================================
  // Mask register
  // ==========================================================================

  rob_clock_gate u_mask_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (split_valid),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    flush_mask <= younger;
  end

endmodule
