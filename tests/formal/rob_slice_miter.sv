// ----------------------------------------------------------------------------
// rob_slice_miter.sv
// Slice against its mutant on shared inputs
// ----------------------------------------------------------------------------

module rob_slice_miter #(
  parameter integer GROUPS      = 120,
  parameter integer RESET_MIN   = 4,
  parameter integer RESET_AGAIN = 0
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire [1:0]          scan_in,
  input  wire                alloc_valid,
  input  wire [6:0]          alloc_index,
  input  wire                alloc_live,
  input  wire [63:0]         alloc_word,
  input  wire [11:0]         cmp_valid,
  input  wire [83:0]         cmp_group,
  input  wire [11:0]         cmp_fault,
  input  wire [11:0]         cmp_refetch,
  input  wire [53:0]         cmp_cause,
  input  wire [191:0]        lsf_record,
  input  wire [6:0]          head,
  input  wire                flush_valid,
  input  wire [GROUPS-1:0]   flush_mask,
  input  wire                retire_valid,
  input  wire [6:0]          retire_group,

  input  wire                decide_retire,
  input  wire                decide_split,
  input  wire                accept
);

  // ==========================================================================
  // Both designs
  // ==========================================================================

  wire [1:0]   gold_scan_out,      gate_scan_out;
  wire [2:0]   gold_win_valid,     gate_win_valid;
  wire [2:0]   gold_win_ready,     gate_win_ready;
  wire [2:0]   gold_win_stop,      gate_win_stop;
  wire         gold_out_live,      gate_out_live;
  wire [21:0]  gold_out_mapping,   gate_out_mapping;
  wire [11:0]  gold_out_share,     gate_out_share;
  wire [7:0]   gold_out_pc_offset, gate_out_pc_offset;
  wire [9:0]   gold_out_cause,     gate_out_cause;
  wire [55:0]  gold_out_address,   gate_out_address;
  wire         gold_rst_done,      gate_rst_done;

  rob_slice_gold u_gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (gold_scan_out),
    .alloc_valid   (alloc_valid),
    .alloc_index   (alloc_index),
    .alloc_live    (alloc_live),
    .alloc_word    (alloc_word),
    .cmp_valid     (cmp_valid),
    .cmp_group     (cmp_group),
    .cmp_fault     (cmp_fault),
    .cmp_refetch   (cmp_refetch),
    .cmp_cause     (cmp_cause),
    .lsf_record    (lsf_record),
    .head          (head),
    .flush_valid   (flush_valid),
    .flush_mask    (flush_mask),
    .retire_valid  (retire_valid),
    .retire_group  (retire_group),
    .win_valid     (gold_win_valid),
    .win_ready     (gold_win_ready),
    .win_stop      (gold_win_stop),
    .out_live      (gold_out_live),
    .out_mapping   (gold_out_mapping),
    .out_share     (gold_out_share),
    .out_pc_offset (gold_out_pc_offset),
    .out_cause     (gold_out_cause),
    .out_address   (gold_out_address),
    .rst_done      (gold_rst_done)
  );

  rob_slice_gate u_gate (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (gate_scan_out),
    .alloc_valid   (alloc_valid),
    .alloc_index   (alloc_index),
    .alloc_live    (alloc_live),
    .alloc_word    (alloc_word),
    .cmp_valid     (cmp_valid),
    .cmp_group     (cmp_group),
    .cmp_fault     (cmp_fault),
    .cmp_refetch   (cmp_refetch),
    .cmp_cause     (cmp_cause),
    .lsf_record    (lsf_record),
    .head          (head),
    .flush_valid   (flush_valid),
    .flush_mask    (flush_mask),
    .retire_valid  (retire_valid),
    .retire_group  (retire_group),
    .win_valid     (gate_win_valid),
    .win_ready     (gate_win_ready),
    .win_stop      (gate_win_stop),
    .out_live      (gate_out_live),
    .out_mapping   (gate_out_mapping),
    .out_share     (gate_out_share),
    .out_pc_offset (gate_out_pc_offset),
    .out_cause     (gate_out_cause),
    .out_address   (gate_out_address),
    .rst_done      (gate_rst_done)
  );

  // ==========================================================================
  // Input rules
  // ==========================================================================

  wire check;

  rob_slice_env #(
    .GROUPS      (GROUPS),
    .RESET_MIN   (RESET_MIN),
    .RESET_AGAIN (RESET_AGAIN)
  ) u_env (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .alloc_valid   (alloc_valid),
    .alloc_index   (alloc_index),
    .cmp_valid     (cmp_valid),
    .cmp_group     (cmp_group),
    .head          (head),
    .flush_valid   (flush_valid),
    .flush_mask    (flush_mask),
    .retire_valid  (retire_valid),
    .retire_group  (retire_group),
    .win_valid     (gold_win_valid),
    .win_ready     (gold_win_ready),
    .win_stop      (gold_win_stop),
    .decide_retire (decide_retire),
    .decide_split  (decide_split),
    .accept        (accept),
    .check         (check)
  );

  // ==========================================================================
  // Every output, in every cycle after the first reset
  // ==========================================================================

  always @* begin
    if (check) begin
      assert (gold_scan_out      == gate_scan_out);
      assert (gold_win_valid     == gate_win_valid);
      assert (gold_win_ready     == gate_win_ready);
      assert (gold_win_stop      == gate_win_stop);
      assert (gold_out_live      == gate_out_live);
      assert (gold_out_mapping   == gate_out_mapping);
      assert (gold_out_share     == gate_out_share);
      assert (gold_out_pc_offset == gate_out_pc_offset);
      assert (gold_out_cause     == gate_out_cause);
      assert (gold_out_address   == gate_out_address);
      assert (gold_rst_done      == gate_rst_done);
    end
  end

endmodule
