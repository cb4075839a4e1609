// ----------------------------------------------------------------------------
// rob_miter.sv
// Top against its mutant on shared inputs
// ----------------------------------------------------------------------------

module rob_miter #(
  parameter integer GROUPS      = 120,
  parameter integer RESET_MIN   = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         alloc_valid,
  input  wire [511:0] alloc_data,
  input  wire [11:0]  cmp_valid,
  input  wire [215:0] cmp_data,
  input  wire [191:0] lsf_record,
  input  wire         reg_rst_n,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [3:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  input  wire         scan_en,
  input  wire [19:0]  scan_in
);

  // ==========================================================================
  // Both designs
  // ==========================================================================

  // The register port is held idle, so its clock is taken as the core clock.
  wire         gold_alloc_ready,       gate_alloc_ready;
  wire [6:0]   gold_alloc_id,          gate_alloc_id;
  wire [7:0]   gold_commit_mask,       gate_commit_mask;
  wire [5:0]   gold_commit_checkpoint, gate_commit_checkpoint;
  wire [175:0] gold_commit_mapping,    gate_commit_mapping;
  wire         gold_flush_valid,       gate_flush_valid;
  wire [79:0]  gold_flush_redirect,    gate_flush_redirect;
  wire         gold_reg_ack,           gate_reg_ack;
  wire [31:0]  gold_reg_rdata,         gate_reg_rdata;
  wire [19:0]  gold_scan_out,          gate_scan_out;

  rob_gold u_gold (
    .clk               (clk),
    .rst_n             (rst_n),
    .alloc_valid       (alloc_valid),
    .alloc_data        (alloc_data),
    .alloc_ready       (gold_alloc_ready),
    .alloc_id          (gold_alloc_id),
    .cmp_valid         (cmp_valid),
    .cmp_data          (cmp_data),
    .lsf_record        (lsf_record),
    .commit_mask       (gold_commit_mask),
    .commit_checkpoint (gold_commit_checkpoint),
    .commit_mapping    (gold_commit_mapping),
    .flush_valid       (gold_flush_valid),
    .flush_redirect    (gold_flush_redirect),
    .reg_clk           (clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (gold_reg_ack),
    .reg_rdata         (gold_reg_rdata),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (gold_scan_out)
  );

  rob_gate u_gate (
    .clk               (clk),
    .rst_n             (rst_n),
    .alloc_valid       (alloc_valid),
    .alloc_data        (alloc_data),
    .alloc_ready       (gate_alloc_ready),
    .alloc_id          (gate_alloc_id),
    .cmp_valid         (cmp_valid),
    .cmp_data          (cmp_data),
    .lsf_record        (lsf_record),
    .commit_mask       (gate_commit_mask),
    .commit_checkpoint (gate_commit_checkpoint),
    .commit_mapping    (gate_commit_mapping),
    .flush_valid       (gate_flush_valid),
    .flush_redirect    (gate_flush_redirect),
    .reg_clk           (clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (gate_reg_ack),
    .reg_rdata         (gate_reg_rdata),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (gate_scan_out)
  );

  // ==========================================================================
  // Input rules
  // ==========================================================================

  wire check;

  rob_env #(
    .GROUPS    (GROUPS),
    .RESET_MIN (RESET_MIN)
  ) u_env (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .scan_en     (scan_en),
    .alloc_valid (alloc_valid),
    .alloc_ready (gold_alloc_ready),
    .alloc_id    (gold_alloc_id),
    .cmp_valid   (cmp_valid),
    .cmp_data    (cmp_data),
    .check       (check)
  );

  // ==========================================================================
  // Every output, in every cycle after the first reset
  // ==========================================================================

  always @* begin
    if (check) begin
      assert (gold_alloc_ready       == gate_alloc_ready);
      assert (gold_alloc_id          == gate_alloc_id);
      assert (gold_commit_mask       == gate_commit_mask);
      assert (gold_commit_checkpoint == gate_commit_checkpoint);
      assert (gold_commit_mapping    == gate_commit_mapping);
      assert (gold_flush_valid       == gate_flush_valid);
      assert (gold_flush_redirect    == gate_flush_redirect);
      assert (gold_reg_ack           == gate_reg_ack);
      assert (gold_reg_rdata         == gate_reg_rdata);
      assert (gold_scan_out          == gate_scan_out);
    end
  end

endmodule
