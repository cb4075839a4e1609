// ----------------------------------------------------------------------------
// rob_retire.sv
// Next-head decision, commit and redirect assembly
// ----------------------------------------------------------------------------

module rob_retire
  import rob_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [SLOTS-1:0][2:0]              win_valid,
  input  logic [SLOTS-1:0][2:0]              win_ready,
  input  logic [SLOTS-1:0][2:0]              win_stop,

  input  logic                               stays_empty,
  input  logic                               empties,
  input  logic [7:0]                         throttle_next,
  input  logic [IDX_W-1:0]                   head,

  output logic                               retire,
  output logic                               split,

  output logic                               retire_valid,
  output logic [IDX_W-1:0]                   retire_group,
  output logic                               split_valid,
  output logic                               flush_mask_valid,

  input  logic [SLOTS-1:0]                   out_live,
  input  logic [SLOTS-1:0][MAP_W-1:0]        out_mapping,
  input  logic [SLOTS-1:0][SHARE_W-1:0]      out_share,
  input  logic [SLOTS-1:0][PCOFF_W-1:0]      out_pc_offset,
  input  logic [SLOTS-1:0][CAUSE_W-1:0]      out_cause,
  input  logic [SLOTS-1:0][ADDR_W-1:0]       out_address,

  output logic                               commit_load,
  output logic [SLOTS-1:0]                   commit_mask_next,
  output logic [CKPT_W-1:0]                  commit_checkpoint_next,
  output logic [SLOTS-1:0][MAP_W-1:0]        commit_mapping_next,
  output logic [REDIRECT_W-1:0]              redirect_next,

  output logic [CAUSE_W-1:0]                 fault_cause,
  output logic [SLOT_W-1:0]                  fault_slot,
  output logic [IDX_W-1:0]                   fault_group,
  output logic [ADDR_W-1:0]                  fault_address
);

  logic                retire_late;
  logic [2:0]          offset_select;
  logic [2:0]          offset_enable;
  logic [2:0]          offset_retire;
  logic [2:0]          offset_split;
  logic                allow;
  logic [7:0]          gap_count;
  logic [7:0]          gap_step;
  logic                gap_over;
  logic [SLOTS-1:0]    slot_ready;
  logic [SLOTS-1:0]    slot_stop;
  logic [SLOTS-1:0]    commit_slots;
  logic [SLOTS-1:0]    commit_slots_q;
  logic [SLOTS-1:0]    commit_slots_late;
  logic [SLOTS-1:0]    stop_slot_next;
  logic [SLOTS-1:0]    stop_slot;
  logic [IDX_W-1:0]    group_late;
  logic [PCOFF_W-1:0]  stop_offset;
  logic [CAUSE_W-1:0]  stop_cause;
  logic [ADDR_W-1:0]   stop_address;
  logic [PC_W-1:0]     redirect_pc;

  // Only the PC base and the checkpoint of the header are read back.
  // verilator lint_off UNUSEDSIGNAL
  logic [HEADER_W-1:0] header;
  // verilator lint_on UNUSEDSIGNAL

  // ==========================================================================
  // Offset of the head in the window
  // ==========================================================================

  // The window seen now was selected by the head of two cycles ago, so the
  // head sits at the offset given by the last two decisions.
  assign offset_select[0] = ~retire_valid & ~retire_late;
  assign offset_select[1] = retire_valid ^ retire_late;
  assign offset_select[2] = retire_valid & retire_late;

  assign offset_enable = offset_select & {3{allow}};

  // ==========================================================================
  // Decision per offset
  // ==========================================================================

  // Each offset is decided on its own and the offset select comes last, so
  // that the window bits pass only the ready test and the stop encode.
  always_comb begin
    logic [SLOTS-1:0] ready;
    logic [SLOTS-1:0] stop;
    logic             group_valid;
    logic             ready_below;
    logic             stop_taken;

    for (int o = 0; o < 3; o++) begin
      group_valid = 1'b1;
      ready_below = 1'b1;
      stop_taken  = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        ready[s]    = win_ready[s][o];
        stop[s]     = win_stop[s][o];
        group_valid = group_valid & win_valid[s][o];
        stop_taken  = stop_taken | (stop[s] & ready_below);
        ready_below = ready_below & ready[s];
      end
      offset_split[o]  = group_valid & stop_taken;
      offset_retire[o] = group_valid & (stop_taken | ready_below);
    end
  end

  assign retire = |(offset_enable & offset_retire);
  assign split  = |(offset_enable & offset_split);

  // ==========================================================================
  // Committing slots
  // ==========================================================================

  // Slots below the oldest stop, or every slot for a whole commit. The
  // value matters only in a cycle that retires.
  always_comb begin
    logic open;

    open = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      slot_ready[s]   = |(offset_select & win_ready[s]);
      slot_stop[s]    = |(offset_select & win_stop[s]);
      open            = open & slot_ready[s] & ~slot_stop[s];
      commit_slots[s] = open;
    end
  end

  // ==========================================================================
  // Retire gap and permission
  // ==========================================================================

  // The gap is compared with the count of cycles since the last retire, so
  // that a new gap applies to the count already running. The count is
  // cleared from the decision register to keep it off the loop, so it runs
  // two behind the cycles since the retire decision. The permission for the
  // next cycle is a register, because the fill level and the gap compare
  // would otherwise come late into the loop. It takes the throttle's next
  // value, so that a write acts in the cycle after it is performed.
  assign gap_step = (gap_count == 8'hff) ? gap_count : gap_count + 1'b1;

  always_comb begin
    if (retire_valid) begin
      gap_over = throttle_next <= 8'd1;
    end else begin
      gap_over = 9'(gap_count) + 9'd2 >= 9'(throttle_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_count <= '0;
    end else if (retire_valid) begin
      gap_count <= '0;
    end else begin
      gap_count <= gap_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allow <= 1'b0;
    end else if (retire) begin
      allow <= ~split & ~empties & (throttle_next == '0);
    end else begin
      allow <= ~stays_empty & gap_over;
    end
  end

  // ==========================================================================
  // Decision registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid     <= 1'b0;
      split_valid      <= 1'b0;
      retire_late      <= 1'b0;
      flush_mask_valid <= 1'b0;
    end else begin
      retire_valid     <= retire;
      split_valid      <= split;
      retire_late      <= retire_valid;
      flush_mask_valid <= split_valid;
    end
  end

  // the first slot that does not commit, for the redirect selects
  assign stop_slot_next = {commit_slots_q[SLOTS-2:0], 1'b1} & ~commit_slots_q;

  always_ff @(posedge clk) begin
    retire_group      <= head;
    commit_slots_q    <= commit_slots;
    group_late        <= retire_group;
    commit_slots_late <= commit_slots_q;
    stop_slot         <= stop_slot_next;
  end

  // ==========================================================================
  // Commit assembly
  // ==========================================================================

  assign commit_load            = retire_late;
  assign commit_mask_next       = {SLOTS{retire_late}} & commit_slots_late & out_live;
  assign commit_checkpoint_next = header[CKPT_LSB +: CKPT_W];
  assign commit_mapping_next    = out_mapping;

  // ==========================================================================
  // Redirect assembly
  // ==========================================================================

  always_comb begin
    stop_offset  = '0;
    stop_cause   = '0;
    stop_address = '0;
    fault_slot   = '0;
    for (int s = 0; s < SLOTS; s++) begin
      stop_offset  = stop_offset  | (out_pc_offset[s] & {PCOFF_W{stop_slot[s]}});
      stop_cause   = stop_cause   | (out_cause[s]     & {CAUSE_W{stop_slot[s]}});
      stop_address = stop_address | (out_address[s]   & {ADDR_W{stop_slot[s]}});
      fault_slot   = fault_slot   | (SLOT_W'(s)       & {SLOT_W{stop_slot[s]}});
    end
  end

  assign header      = out_share;
  assign redirect_pc = header[PC_LSB +: PC_W] + PC_W'(stop_offset);

  assign redirect_next[RD_PC_LSB +: PC_W]       = redirect_pc;
  assign redirect_next[RD_CAUSE_LSB +: CAUSE_W] = stop_cause;
  assign redirect_next[RD_CKPT_LSB +: CKPT_W]   = header[CKPT_LSB +: CKPT_W];

  // ==========================================================================
  // Fault registers
  // ==========================================================================

  assign fault_cause   = stop_cause;
  assign fault_group   = group_late;
  assign fault_address = stop_address & {ADDR_W{stop_cause[CAUSE_W-1 -: 2] == KIND_LSF}};

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks wait for a reset of at least eight cycles, because from a
  // random start state the reset pipeline can pass short pulses while the
  // state behind it is still unrelated. These registers drive only the
  // assertions, so synthesis removes them.
  logic [3:0] reset_cycles = '0;
  logic       reset_seen   = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles != 4'd15) begin
        reset_cycles <= reset_cycles + 4'd1;
      end
      if (reset_cycles >= 4'd7) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_cycles <= '0;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) ~split | retire);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) ~flush_mask_valid | ((|stop_slot) & ((stop_slot & (stop_slot - 1'b1)) == '0)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) ~retire_late | flush_mask_valid | (&commit_slots_late));

  // Every slice allocates, retires and flushes a group at the same edge.
  generate
    for (genvar o = 0; o < 3; o++) begin : g_valid_check
      logic [SLOTS-1:0] valid_column;
      for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        assign valid_column[s] = win_valid[s][o];
      end
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (&valid_column) | ~(|valid_column));
    end
  endgenerate

endmodule
