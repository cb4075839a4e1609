// ----------------------------------------------------------------------------
// rob_io.sv
// Port strips, output registers and reset pipeline
// ----------------------------------------------------------------------------

module rob_io
  import rob_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  reg_clk,
  input  logic                                  reg_rst_n,
  input  logic                                  scan_en,

  input  logic [ALLOC_W-1:0]                    alloc_data,
  input  logic                                  alloc_accept,
  input  logic                                  alloc_write,
  input  logic [IDX_W-1:0]                      alloc_tail,
  output logic                                  slice_alloc_valid,
  output logic [IDX_W-1:0]                      slice_alloc_index,
  output logic [SLOTS-1:0]                      slice_alloc_live,
  output logic [SLOTS-1:0][WORD_W-1:0]          slice_alloc_word,

  input  logic [CMP_PORTS-1:0]                  cmp_valid,
  input  logic [CMP_PORTS-1:0][CMP_W-1:0]       cmp_data,
  input  logic [LSF_PORTS-1:0][RECORD_W-1:0]    lsf_record,
  output logic [SLOTS-1:0][CMP_PORTS-1:0]       slice_cmp_valid,
  output logic [CMP_PORTS-1:0][IDX_W-1:0]       slice_cmp_group,
  output logic [CMP_PORTS-1:0]                  slice_cmp_fault,
  output logic [CMP_PORTS-1:0]                  slice_cmp_refetch,
  output logic [LSF_FIRST-1:0][CMP_CAUSE_W-1:0] slice_cmp_cause,
  output logic [LSF_PORTS-1:0][RECORD_W-1:0]    slice_lsf_record,

  input  logic                                  commit_load,
  input  logic [SLOTS-1:0]                      commit_mask_next,
  input  logic [CKPT_W-1:0]                     commit_checkpoint_next,
  input  logic [SLOTS-1:0][MAP_W-1:0]           commit_mapping_next,
  input  logic                                  redirect_load,
  input  logic [REDIRECT_W-1:0]                 redirect_next,
  output logic [SLOTS-1:0]                      commit_mask,
  output logic [CKPT_W-1:0]                     commit_checkpoint,
  output logic [SLOTS-1:0][MAP_W-1:0]           commit_mapping,
  output logic                                  flush_valid,
  output logic [REDIRECT_W-1:0]                 flush_redirect,

  input  logic [SLOTS-1:0]                      slice_rst_done,
  output logic                                  slice_reset_n,
  output logic                                  core_reset_n,
  output logic                                  reg_reset_n
);

  localparam int HEADER_LSB = SLOTS * PAYLOAD_W;

  logic                                  core_sync_n;
  logic                                  core_stage_1;
  logic                                  core_stage_2;
  logic                                  alloc_clk;
  logic [ALLOC_W-1:0]                    alloc_strip;
  logic [CMP_PORTS-1:0]                  cmp_valid_q;
  logic [CMP_PORTS-1:0][SLOT_W-1:0]      cmp_slot_q;
  logic [LSF_PORTS-1:0]                  record_load;
  logic [LSF_PORTS-1:0]                  record_clk;
  logic                                  commit_clk;
  logic                                  redirect_clk;

  // ==========================================================================
  // Reset synchronizers and core reset pipeline
  // ==========================================================================

  rob_sync u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  rob_sync u_reg_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (1'b1),
    .q     (reg_reset_n)
  );

  always_ff @(posedge clk) begin
    core_stage_1 <= core_sync_n;
    core_stage_2 <= core_stage_1;
  end

  assign slice_reset_n = core_stage_2;

  // The top follows the second stage into reset at once, and leaves it only
  // after every slice has left its own stage.
  always_ff @(posedge clk) begin
    core_reset_n <= core_stage_2 & (&slice_rst_done);
  end

  // ==========================================================================
  // Allocation strip
  // ==========================================================================

  rob_clock_gate u_alloc_gate (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .enable    (alloc_accept),
    .scan_en   (scan_en),
    .gated_clk (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_strip       <= alloc_data;
    slice_alloc_index <= alloc_tail;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      slice_alloc_valid <= 1'b0;
    end else begin
      slice_alloc_valid <= alloc_write;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slice_alloc_live[s] = alloc_strip[HEADER_LSB + LIVE_LSB + s];
      slice_alloc_word[s] = {alloc_strip[HEADER_LSB + SHARE_W * s +: SHARE_W], alloc_strip[PAYLOAD_W * s +: PAYLOAD_W]};
    end
  end

  // ==========================================================================
  // Completion strip
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      cmp_valid_q <= '0;
    end else begin
      cmp_valid_q <= cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CMP_PORTS; i++) begin
      slice_cmp_group[i]   <= cmp_data[i][CMP_GROUP_LSB +: IDX_W];
      cmp_slot_q[i]        <= cmp_data[i][CMP_SLOT_LSB +: SLOT_W];
      slice_cmp_fault[i]   <= cmp_data[i][CMP_FAULT_BIT];
      slice_cmp_refetch[i] <= cmp_data[i][CMP_REFETCH_BIT];
    end
    for (int i = 0; i < LSF_FIRST; i++) begin
      slice_cmp_cause[i] <= cmp_data[i][CMP_CAUSE_LSB +: CMP_CAUSE_W];
    end
  end

  // slot decode, one valid bit a slice
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < CMP_PORTS; i++) begin
        slice_cmp_valid[s][i] = cmp_valid_q[i] & (cmp_slot_q[i] == SLOT_W'(s));
      end
    end
  end

  // ==========================================================================
  // Fault record strip
  // ==========================================================================

  generate
    for (genvar j = 0; j < LSF_PORTS; j++) begin : g_record
      assign record_load[j] = cmp_valid[LSF_FIRST + j] & cmp_data[LSF_FIRST + j][CMP_FAULT_BIT];

      rob_clock_gate u_record_gate (
        .clk       (clk),
        .rst_n     (core_reset_n),
        .enable    (record_load[j]),
        .scan_en   (scan_en),
        .gated_clk (record_clk[j])
      );

      logic [RECORD_W-1:0] record_q;

      always_ff @(posedge record_clk[j]) begin
        record_q <= lsf_record[j];
      end

      assign slice_lsf_record[j] = record_q;
    end
  endgenerate

  // ==========================================================================
  // Commit output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      commit_mask <= '0;
    end else begin
      commit_mask <= commit_mask_next;
    end
  end

  rob_clock_gate u_commit_gate (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .enable    (commit_load),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_checkpoint <= commit_checkpoint_next;
    commit_mapping    <= commit_mapping_next;
  end

  // ==========================================================================
  // Redirect output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= redirect_load;
    end
  end

  rob_clock_gate u_redirect_gate (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .enable    (redirect_load),
    .scan_en   (scan_en),
    .gated_clk (redirect_clk)
  );

  always_ff @(posedge redirect_clk) begin
    flush_redirect <= redirect_next;
  end

endmodule
