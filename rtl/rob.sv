// ----------------------------------------------------------------------------
// rob.sv
// Top of the packed-group reorder buffer
// ----------------------------------------------------------------------------

module rob
  import rob_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          alloc_valid,
  input  logic [ALLOC_W-1:0]            alloc_data,
  output logic                          alloc_ready,
  output logic [IDX_W-1:0]              alloc_id,

  input  logic [CMP_PORTS-1:0]          cmp_valid,
  input  logic [CMP_PORTS*CMP_W-1:0]    cmp_data,
  input  logic [LSF_PORTS*RECORD_W-1:0] lsf_record,

  output logic [SLOTS-1:0]              commit_mask,
  output logic [CKPT_W-1:0]             commit_checkpoint,
  output logic [SLOTS*MAP_W-1:0]        commit_mapping,
  output logic                          flush_valid,
  output logic [REDIRECT_W-1:0]         flush_redirect,

  input  logic                          reg_clk,
  input  logic                          reg_rst_n,
  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [REG_ADDR_W-1:0]         reg_addr,
  input  logic [REG_DATA_W-1:0]         reg_wdata,
  output logic                          reg_ack,
  output logic [REG_DATA_W-1:0]         reg_rdata,

  input  logic                          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  localparam int TOP_CHAIN_LSB = SLOTS * SLICE_CHAINS;

  // resets
  logic                                  slice_reset_n;
  logic                                  core_reset_n;
  logic                                  reg_reset_n;
  logic [SLOTS-1:0]                      slice_rst_done;

  // allocation
  logic                                  alloc_accept;
  logic                                  alloc_write;
  logic                                  slice_alloc_valid;
  logic [IDX_W-1:0]                      slice_alloc_index;
  logic [SLOTS-1:0]                      slice_alloc_live;
  logic [SLOTS-1:0][WORD_W-1:0]          slice_alloc_word;

  // completion
  logic [SLOTS-1:0][CMP_PORTS-1:0]       slice_cmp_valid;
  logic [CMP_PORTS-1:0][IDX_W-1:0]       slice_cmp_group;
  logic [CMP_PORTS-1:0]                  slice_cmp_fault;
  logic [CMP_PORTS-1:0]                  slice_cmp_refetch;
  logic [LSF_FIRST-1:0][CMP_CAUSE_W-1:0] slice_cmp_cause;
  logic [LSF_PORTS-1:0][RECORD_W-1:0]    slice_lsf_record;

  // pointers
  logic [IDX_W-1:0]                      head;
  logic                                  head_phase;
  logic [IDX_W-1:0]                      tail;
  logic                                  tail_phase;
  logic                                  empty;
  logic                                  full;
  logic                                  stays_empty;
  logic                                  empties;
  logic [7:0]                            occupancy;

  // retire
  logic                                  retire;
  logic                                  split;
  logic                                  retire_valid;
  logic [IDX_W-1:0]                      retire_group;
  logic                                  split_valid;
  logic                                  flush_mask_valid;
  logic [GROUPS-1:0]                     flush_mask;
  logic [7:0]                            throttle_next;

  // window summaries and retiring fields
  logic [SLOTS-1:0][2:0]                 win_valid;
  logic [SLOTS-1:0][2:0]                 win_ready;
  logic [SLOTS-1:0][2:0]                 win_stop;
  logic [SLOTS-1:0]                      out_live;
  logic [SLOTS-1:0][MAP_W-1:0]           out_mapping;
  logic [SLOTS-1:0][SHARE_W-1:0]         out_share;
  logic [SLOTS-1:0][PCOFF_W-1:0]         out_pc_offset;
  logic [SLOTS-1:0][CAUSE_W-1:0]         out_cause;
  logic [SLOTS-1:0][ADDR_W-1:0]          out_address;

  // commit and redirect
  logic                                  commit_load;
  logic [SLOTS-1:0]                      commit_mask_next;
  logic [CKPT_W-1:0]                     commit_checkpoint_next;
  logic [SLOTS-1:0][MAP_W-1:0]           commit_mapping_next;
  logic [REDIRECT_W-1:0]                 redirect_next;
  logic [CAUSE_W-1:0]                    fault_cause;
  logic [SLOT_W-1:0]                     fault_slot;
  logic [IDX_W-1:0]                      fault_group;
  logic [ADDR_W-1:0]                     fault_address;

  // ==========================================================================
  // Strips, output registers and resets
  // ==========================================================================

  rob_io u_io (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .reg_clk                (reg_clk),
    .reg_rst_n              (reg_rst_n),
    .scan_en                (scan_en),
    .alloc_data             (alloc_data),
    .alloc_accept           (alloc_accept),
    .alloc_write            (alloc_write),
    .alloc_tail             (tail),
    .slice_alloc_valid      (slice_alloc_valid),
    .slice_alloc_index      (slice_alloc_index),
    .slice_alloc_live       (slice_alloc_live),
    .slice_alloc_word       (slice_alloc_word),
    .cmp_valid              (cmp_valid),
    .cmp_data               (cmp_data),
    .lsf_record             (lsf_record),
    .slice_cmp_valid        (slice_cmp_valid),
    .slice_cmp_group        (slice_cmp_group),
    .slice_cmp_fault        (slice_cmp_fault),
    .slice_cmp_refetch      (slice_cmp_refetch),
    .slice_cmp_cause        (slice_cmp_cause),
    .slice_lsf_record       (slice_lsf_record),
    .commit_load            (commit_load),
    .commit_mask_next       (commit_mask_next),
    .commit_checkpoint_next (commit_checkpoint_next),
    .commit_mapping_next    (commit_mapping_next),
    .redirect_load          (flush_mask_valid),
    .redirect_next          (redirect_next),
    .commit_mask            (commit_mask),
    .commit_checkpoint      (commit_checkpoint),
    .commit_mapping         (commit_mapping),
    .flush_valid            (flush_valid),
    .flush_redirect         (flush_redirect),
    .slice_rst_done         (slice_rst_done),
    .slice_reset_n          (slice_reset_n),
    .core_reset_n           (core_reset_n),
    .reg_reset_n            (reg_reset_n)
  );

  // ==========================================================================
  // Pointers
  // ==========================================================================

  rob_pointers u_pointers (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .alloc_valid  (alloc_valid),
    .alloc_ready  (alloc_ready),
    .alloc_id     (alloc_id),
    .alloc_accept (alloc_accept),
    .alloc_write  (alloc_write),
    .retire       (retire),
    .split        (split),
    .split_valid  (split_valid),
    .head         (head),
    .head_phase   (head_phase),
    .tail         (tail),
    .tail_phase   (tail_phase),
    .empty        (empty),
    .full         (full),
    .stays_empty  (stays_empty),
    .empties      (empties),
    .occupancy    (occupancy)
  );

  // ==========================================================================
  // Retire
  // ==========================================================================

  rob_retire u_retire (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .win_valid              (win_valid),
    .win_ready              (win_ready),
    .win_stop               (win_stop),
    .stays_empty            (stays_empty),
    .empties                (empties),
    .throttle_next          (throttle_next),
    .head                   (head),
    .retire                 (retire),
    .split                  (split),
    .retire_valid           (retire_valid),
    .retire_group           (retire_group),
    .split_valid            (split_valid),
    .flush_mask_valid       (flush_mask_valid),
    .out_live               (out_live),
    .out_mapping            (out_mapping),
    .out_share              (out_share),
    .out_pc_offset          (out_pc_offset),
    .out_cause              (out_cause),
    .out_address            (out_address),
    .commit_load            (commit_load),
    .commit_mask_next       (commit_mask_next),
    .commit_checkpoint_next (commit_checkpoint_next),
    .commit_mapping_next    (commit_mapping_next),
    .redirect_next          (redirect_next),
    .fault_cause            (fault_cause),
    .fault_slot             (fault_slot),
    .fault_group            (fault_group),
    .fault_address          (fault_address)
  );

  // ==========================================================================
  // Flush mask
  // ==========================================================================

  rob_flush_mask u_flush_mask (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .split_valid (split_valid),
    .split_group (retire_group),
    .tail        (tail),
    .flush_mask  (flush_mask)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  rob_regport u_regport (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_reset_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .head          (head),
    .head_phase    (head_phase),
    .tail          (tail),
    .tail_phase    (tail_phase),
    .occupancy     (occupancy),
    .empty         (empty),
    .full          (full),
    .retire_valid  (retire_valid),
    .split_valid   (split_valid),
    .fault_load    (flush_mask_valid),
    .fault_cause   (fault_cause),
    .fault_slot    (fault_slot),
    .fault_group   (fault_group),
    .fault_address (fault_address),
    .throttle_next (throttle_next)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  rob_slice u_slice_0 (
    .clk           (clk),
    .rst_n         (slice_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .alloc_valid   (slice_alloc_valid),
    .alloc_index   (slice_alloc_index),
    .alloc_live    (slice_alloc_live[0]),
    .alloc_word    (slice_alloc_word[0]),
    .cmp_valid     (slice_cmp_valid[0]),
    .cmp_group     (slice_cmp_group),
    .cmp_fault     (slice_cmp_fault),
    .cmp_refetch   (slice_cmp_refetch),
    .cmp_cause     (slice_cmp_cause),
    .lsf_record    (slice_lsf_record),
    .head          (head),
    .flush_valid   (flush_mask_valid),
    .flush_mask    (flush_mask),
    .retire_valid  (retire_valid),
    .retire_group  (retire_group),
    .win_valid     (win_valid[0]),
    .win_ready     (win_ready[0]),
    .win_stop      (win_stop[0]),
    .out_live      (out_live[0]),
    .out_mapping   (out_mapping[0]),
    .out_share     (out_share[0]),
    .out_pc_offset (out_pc_offset[0]),
    .out_cause     (out_cause[0]),
    .out_address   (out_address[0]),
    .rst_done      (slice_rst_done[0])
  );

  rob_slice u_slice_1 (
    .clk           (clk),
    .rst_n         (slice_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .alloc_valid   (slice_alloc_valid),
    .alloc_index   (slice_alloc_index),
    .alloc_live    (slice_alloc_live[1]),
    .alloc_word    (slice_alloc_word[1]),
    .cmp_valid     (slice_cmp_valid[1]),
    .cmp_group     (slice_cmp_group),
    .cmp_fault     (slice_cmp_fault),
    .cmp_refetch   (slice_cmp_refetch),
    .cmp_cause     (slice_cmp_cause),
    .lsf_record    (slice_lsf_record),
    .head          (head),
    .flush_valid   (flush_mask_valid),
    .flush_mask    (flush_mask),
    .retire_valid  (retire_valid),
    .retire_group  (retire_group),
    .win_valid     (win_valid[1]),
    .win_ready     (win_ready[1]),
    .win_stop      (win_stop[1]),
    .out_live      (out_live[1]),
    .out_mapping   (out_mapping[1]),
    .out_share     (out_share[1]),
    .out_pc_offset (out_pc_offset[1]),
    .out_cause     (out_cause[1]),
    .out_address   (out_address[1]),
    .rst_done      (slice_rst_done[1])
  );

  rob_slice u_slice_2 (
    .clk           (clk),
    .rst_n         (slice_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .alloc_valid   (slice_alloc_valid),
    .alloc_index   (slice_alloc_index),
    .alloc_live    (slice_alloc_live[2]),
    .alloc_word    (slice_alloc_word[2]),
    .cmp_valid     (slice_cmp_valid[2]),
    .cmp_group     (slice_cmp_group),
    .cmp_fault     (slice_cmp_fault),
    .cmp_refetch   (slice_cmp_refetch),
    .cmp_cause     (slice_cmp_cause),
    .lsf_record    (slice_lsf_record),
    .head          (head),
    .flush_valid   (flush_mask_valid),
    .flush_mask    (flush_mask),
    .retire_valid  (retire_valid),
    .retire_group  (retire_group),
    .win_valid     (win_valid[2]),
    .win_ready     (win_ready[2]),
    .win_stop      (win_stop[2]),
    .out_live      (out_live[2]),
    .out_mapping   (out_mapping[2]),
    .out_share     (out_share[2]),
    .out_pc_offset (out_pc_offset[2]),
    .out_cause     (out_cause[2]),
    .out_address   (out_address[2]),
    .rst_done      (slice_rst_done[2])
  );

  rob_slice u_slice_3 (
    .clk           (clk),
    .rst_n         (slice_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .alloc_valid   (slice_alloc_valid),
    .alloc_index   (slice_alloc_index),
    .alloc_live    (slice_alloc_live[3]),
    .alloc_word    (slice_alloc_word[3]),
    .cmp_valid     (slice_cmp_valid[3]),
    .cmp_group     (slice_cmp_group),
    .cmp_fault     (slice_cmp_fault),
    .cmp_refetch   (slice_cmp_refetch),
    .cmp_cause     (slice_cmp_cause),
    .lsf_record    (slice_lsf_record),
    .head          (head),
    .flush_valid   (flush_mask_valid),
    .flush_mask    (flush_mask),
    .retire_valid  (retire_valid),
    .retire_group  (retire_group),
    .win_valid     (win_valid[3]),
    .win_ready     (win_ready[3]),
    .win_stop      (win_stop[3]),
    .out_live      (out_live[3]),
    .out_mapping   (out_mapping[3]),
    .out_share     (out_share[3]),
    .out_pc_offset (out_pc_offset[3]),
    .out_cause     (out_cause[3]),
    .out_address   (out_address[3]),
    .rst_done      (slice_rst_done[3])
  );

  rob_slice u_slice_4 (
    .clk           (clk),
    .rst_n         (slice_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8]),
    .alloc_valid   (slice_alloc_valid),
    .alloc_index   (slice_alloc_index),
    .alloc_live    (slice_alloc_live[4]),
    .alloc_word    (slice_alloc_word[4]),
    .cmp_valid     (slice_cmp_valid[4]),
    .cmp_group     (slice_cmp_group),
    .cmp_fault     (slice_cmp_fault),
    .cmp_refetch   (slice_cmp_refetch),
    .cmp_cause     (slice_cmp_cause),
    .lsf_record    (slice_lsf_record),
    .head          (head),
    .flush_valid   (flush_mask_valid),
    .flush_mask    (flush_mask),
    .retire_valid  (retire_valid),
    .retire_group  (retire_group),
    .win_valid     (win_valid[4]),
    .win_ready     (win_ready[4]),
    .win_stop      (win_stop[4]),
    .out_live      (out_live[4]),
    .out_mapping   (out_mapping[4]),
    .out_share     (out_share[4]),
    .out_pc_offset (out_pc_offset[4]),
    .out_cause     (out_cause[4]),
    .out_address   (out_address[4]),
    .rst_done      (slice_rst_done[4])
  );

  rob_slice u_slice_5 (
    .clk           (clk),
    .rst_n         (slice_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10]),
    .alloc_valid   (slice_alloc_valid),
    .alloc_index   (slice_alloc_index),
    .alloc_live    (slice_alloc_live[5]),
    .alloc_word    (slice_alloc_word[5]),
    .cmp_valid     (slice_cmp_valid[5]),
    .cmp_group     (slice_cmp_group),
    .cmp_fault     (slice_cmp_fault),
    .cmp_refetch   (slice_cmp_refetch),
    .cmp_cause     (slice_cmp_cause),
    .lsf_record    (slice_lsf_record),
    .head          (head),
    .flush_valid   (flush_mask_valid),
    .flush_mask    (flush_mask),
    .retire_valid  (retire_valid),
    .retire_group  (retire_group),
    .win_valid     (win_valid[5]),
    .win_ready     (win_ready[5]),
    .win_stop      (win_stop[5]),
    .out_live      (out_live[5]),
    .out_mapping   (out_mapping[5]),
    .out_share     (out_share[5]),
    .out_pc_offset (out_pc_offset[5]),
    .out_cause     (out_cause[5]),
    .out_address   (out_address[5]),
    .rst_done      (slice_rst_done[5])
  );

  rob_slice u_slice_6 (
    .clk           (clk),
    .rst_n         (slice_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12]),
    .alloc_valid   (slice_alloc_valid),
    .alloc_index   (slice_alloc_index),
    .alloc_live    (slice_alloc_live[6]),
    .alloc_word    (slice_alloc_word[6]),
    .cmp_valid     (slice_cmp_valid[6]),
    .cmp_group     (slice_cmp_group),
    .cmp_fault     (slice_cmp_fault),
    .cmp_refetch   (slice_cmp_refetch),
    .cmp_cause     (slice_cmp_cause),
    .lsf_record    (slice_lsf_record),
    .head          (head),
    .flush_valid   (flush_mask_valid),
    .flush_mask    (flush_mask),
    .retire_valid  (retire_valid),
    .retire_group  (retire_group),
    .win_valid     (win_valid[6]),
    .win_ready     (win_ready[6]),
    .win_stop      (win_stop[6]),
    .out_live      (out_live[6]),
    .out_mapping   (out_mapping[6]),
    .out_share     (out_share[6]),
    .out_pc_offset (out_pc_offset[6]),
    .out_cause     (out_cause[6]),
    .out_address   (out_address[6]),
    .rst_done      (slice_rst_done[6])
  );

  rob_slice u_slice_7 (
    .clk           (clk),
    .rst_n         (slice_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14]),
    .alloc_valid   (slice_alloc_valid),
    .alloc_index   (slice_alloc_index),
    .alloc_live    (slice_alloc_live[7]),
    .alloc_word    (slice_alloc_word[7]),
    .cmp_valid     (slice_cmp_valid[7]),
    .cmp_group     (slice_cmp_group),
    .cmp_fault     (slice_cmp_fault),
    .cmp_refetch   (slice_cmp_refetch),
    .cmp_cause     (slice_cmp_cause),
    .lsf_record    (slice_lsf_record),
    .head          (head),
    .flush_valid   (flush_mask_valid),
    .flush_mask    (flush_mask),
    .retire_valid  (retire_valid),
    .retire_group  (retire_group),
    .win_valid     (win_valid[7]),
    .win_ready     (win_ready[7]),
    .win_stop      (win_stop[7]),
    .out_live      (out_live[7]),
    .out_mapping   (out_mapping[7]),
    .out_share     (out_share[7]),
    .out_pc_offset (out_pc_offset[7]),
    .out_cause     (out_cause[7]),
    .out_address   (out_address[7]),
    .rst_done      (slice_rst_done[7])
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================

  // The top's own chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:TOP_CHAIN_LSB] = '0;

endmodule
