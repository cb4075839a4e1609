// ----------------------------------------------------------------------------
// rob_slot_status.sv
// Per-group status flops of one slot
// ----------------------------------------------------------------------------

module rob_slot_status
  import rob_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  alloc_valid,
  input  logic [IDX_W-1:0]                      alloc_index,
  input  logic                                  alloc_live,

  input  logic [CMP_PORTS-1:0]                  cmp_valid,
  input  logic [CMP_PORTS-1:0][IDX_W-1:0]       cmp_group,
  input  logic [CMP_PORTS-1:0]                  cmp_fault,
  input  logic [CMP_PORTS-1:0]                  cmp_first,
  input  logic [LSF_FIRST-1:0][CMP_CAUSE_W-1:0] cmp_cause,

  input  logic                                  flush_valid,
  input  logic [GROUPS-1:0]                     flush_mask,
  input  logic                                  retire_clear,
  input  logic [IDX_W-1:0]                      retired_group,

  input  logic [LSF_PORTS-1:0]                  drop_valid,
  input  logic [LSF_PORTS-1:0][IDX_W-1:0]       drop_group,

  input  logic [IDX_W-1:0]                      read_group,
  output logic                                  read_valid,
  output logic                                  read_live,
  output logic                                  read_done,
  output logic [1:0]                            read_kind,
  output logic [CMP_CAUSE_W-1:0]                read_ecause,

  input  logic [IDX_W-1:0]                      ahead_group,
  output logic                                  ahead_record,

  output logic [LSF_PORTS-1:0]                  record_take
);

  logic [GROUPS-1:0]                  valid_q;
  logic [GROUPS-1:0]                  live_q;
  logic [GROUPS-1:0]                  done_q;
  logic [GROUPS-1:0][1:0]             kind_q;
  logic [GROUPS-1:0][CMP_CAUSE_W-1:0] ecause_q;

  logic [GROUPS-1:0]                  valid_d;
  logic [GROUPS-1:0]                  live_d;
  logic [GROUPS-1:0]                  done_d;
  logic [GROUPS-1:0][1:0]             kind_d;
  logic [GROUPS-1:0][CMP_CAUSE_W-1:0] ecause_d;
  logic [GROUPS-1:0]                  group_enable;
  logic [GROUPS-1:0][LSF_PORTS-1:0]   record_win;

  // ==========================================================================
  // Stopping port of each group
  // ==========================================================================

  // cmp_first marks the lowest-numbered port with fault or refetch among
  // those that hit its group, so at most one port a group is selected here.
  logic [CMP_PORTS-1:0] exec_select;
  logic [CMP_PORTS-1:0] lsf_select;
  logic [CMP_PORTS-1:0] refetch_select;

  always_comb begin
    for (int i = 0; i < CMP_PORTS; i++) begin
      exec_select[i]    = cmp_first[i] & cmp_fault[i] & (i < LSF_FIRST);
      lsf_select[i]     = cmp_first[i] & cmp_fault[i] & (i >= LSF_FIRST);
      refetch_select[i] = cmp_first[i] & ~cmp_fault[i];
    end
  end

  // ==========================================================================
  // Next state of every group
  // ==========================================================================

  // The group's clock gate opens only for an update, so the fields that
  // an update leaves alone need no hold path. Fields written while valid
  // falls are not read again before the next allocation.
  always_comb begin
    logic                   alloc_hit;
    logic                   clear;
    logic                   drop_hit;
    logic                   any_hit;
    logic                   open_slot;
    logic [CMP_PORTS-1:0]   hit;
    logic [1:0]             kind_new;
    logic [CMP_CAUSE_W-1:0] ecause_new;

    for (int g = 0; g < GROUPS; g++) begin
      alloc_hit = alloc_valid & (alloc_index == IDX_W'(g));
      clear     = (flush_valid & flush_mask[g]) | (retire_clear & (retired_group == IDX_W'(g)));

      drop_hit = 1'b0;
      for (int j = 0; j < LSF_PORTS; j++) begin
        drop_hit = drop_hit | (drop_valid[j] & (drop_group[j] == IDX_W'(g)));
      end

      kind_new   = KIND_NONE;
      ecause_new = '0;
      for (int i = 0; i < CMP_PORTS; i++) begin
        hit[i]      = cmp_valid[i] & (cmp_group[i] == IDX_W'(g));
        kind_new[1] = kind_new[1] | (hit[i] & (lsf_select[i] | refetch_select[i]));
        kind_new[0] = kind_new[0] | (hit[i] & (exec_select[i] | refetch_select[i]));
      end
      for (int i = 0; i < LSF_FIRST; i++) begin
        ecause_new = ecause_new | ({CMP_CAUSE_W{hit[i] & exec_select[i]}} & cmp_cause[i]);
      end
      any_hit = |hit;

      open_slot = valid_q[g] & live_q[g] & ~done_q[g] & ~clear & ~alloc_hit;

      // the port's own hit stands in for any_hit
      for (int j = 0; j < LSF_PORTS; j++) begin
        record_win[g][j] = open_slot & hit[LSF_FIRST+j];
      end

      // a completion takes the slot when it hits an open slot, and the clear
      // and allocation terms of open_slot are in the enable already
      group_enable[g] = alloc_hit | clear | drop_hit | (any_hit & valid_q[g] & live_q[g] & ~done_q[g]);

      // a full ROB can reallocate a group at the edge that clears it
      valid_d[g] = alloc_hit | (~clear & valid_q[g]);
      live_d[g]  = alloc_hit ? alloc_live : live_q[g];
      done_d[g]  = ~alloc_hit;

      if (alloc_hit) begin
        kind_d[g] = KIND_NONE;
      end else if (drop_hit) begin
        kind_d[g] = KIND_REFETCH;
      end else begin
        kind_d[g] = kind_new;
      end

      // a dropped record leaves refetch code 1 in the cause field
      if (drop_hit) begin
        ecause_d[g] = CMP_CAUSE_W'(CODE_DROPPED);
      end else begin
        ecause_d[g] = ecause_new;
      end
    end
  end

  // ==========================================================================
  // Status flops, one clock gate a group
  // ==========================================================================

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic                   group_clk;
    logic                   valid_r;
    logic                   live_r;
    logic                   done_r;
    logic [1:0]             kind_r;
    logic [CMP_CAUSE_W-1:0] ecause_r;

    rob_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (group_enable[g]),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    // Only valid is reset. The other flops are rewritten at allocation and
    // are not read while valid is low.
    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        valid_r <= 1'b0;
      end else begin
        valid_r <= valid_d[g];
      end
    end

    always_ff @(posedge group_clk) begin
      live_r   <= live_d[g];
      done_r   <= done_d[g];
      kind_r   <= kind_d[g];
      ecause_r <= ecause_d[g];
    end

    assign valid_q[g]  = valid_r;
    assign live_q[g]   = live_r;
    assign done_q[g]   = done_r;
    assign kind_q[g]   = kind_r;
    assign ecause_q[g] = ecause_r;
  end

  // ==========================================================================
  // Records to the drain queue
  // ==========================================================================

  always_comb begin
    record_take = '0;
    for (int g = 0; g < GROUPS; g++) begin
      record_take = record_take | record_win[g];
    end
    record_take = record_take & lsf_select[LSF_FIRST +: LSF_PORTS];
  end

  // ==========================================================================
  // Entering group
  // ==========================================================================

  always_comb begin
    read_valid  = 1'b0;
    read_live   = 1'b0;
    read_done   = 1'b0;
    read_kind   = '0;
    read_ecause = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (read_group == IDX_W'(g)) begin
        read_valid  = valid_q[g];
        read_live   = live_q[g];
        read_done   = done_q[g];
        read_kind   = kind_q[g];
        read_ecause = ecause_q[g];
      end
    end
  end

  // ==========================================================================
  // Group after the entering one
  // ==========================================================================

  always_comb begin
    ahead_record = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (ahead_group == IDX_W'(g)) begin
        ahead_record = (kind_q[g] == KIND_LSF);
      end
    end
  end

endmodule
