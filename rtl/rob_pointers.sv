// ----------------------------------------------------------------------------
// rob_pointers.sv
// Head and tail pointers and the allocation handshake
// ----------------------------------------------------------------------------

module rob_pointers
  import rob_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             alloc_valid,
  output logic             alloc_ready,
  output logic [IDX_W-1:0] alloc_id,
  output logic             alloc_accept,
  output logic             alloc_write,

  input  logic             retire,
  input  logic             split,
  input  logic             split_valid,

  output logic [IDX_W-1:0] head,
  output logic             head_phase,
  output logic [IDX_W-1:0] tail,
  output logic             tail_phase,
  output logic             empty,
  output logic             full,
  output logic             stays_empty,
  output logic             empties,
  output logic [7:0]       occupancy
);

  localparam logic [IDX_W-1:0] LAST_INDEX = IDX_W'(GROUPS - 1);
  localparam int               HOLD_W     = $clog2(FLUSH_HOLD);
  localparam logic [HOLD_W-1:0] HOLD_LOAD = HOLD_W'(FLUSH_HOLD - 1);

  logic [IDX_W-1:0]  head_step;
  logic              head_step_phase;
  logic [IDX_W-1:0]  tail_step;
  logic              tail_step_phase;
  logic              near_full;
  logic              last_group;
  logic              full_after;
  logic [IDX_W-1:0]  tail_next;
  logic              tail_next_phase;
  logic [HOLD_W-1:0] hold_count;

  // ==========================================================================
  // Explicit wrap at GROUPS
  // ==========================================================================

  assign head_step       = (head == LAST_INDEX) ? '0 : head + 1'b1;
  assign head_step_phase = head_phase ^ (head == LAST_INDEX);
  assign tail_step       = (tail == LAST_INDEX) ? '0 : tail + 1'b1;
  assign tail_step_phase = tail_phase ^ (tail == LAST_INDEX);

  // ==========================================================================
  // Fill level
  // ==========================================================================

  assign empty     = (tail == head) & (tail_phase == head_phase);
  assign full      = (tail == head) & (tail_phase != head_phase);
  assign near_full = (tail_step == head) & (tail_step_phase != head_phase);
  assign last_group = (head_step == tail) & (head_step_phase == tail_phase);

  always_comb begin
    if (tail_phase == head_phase) begin
      occupancy = 8'(tail) - 8'(head);
    end else begin
      occupancy = 8'(tail) + 8'(GROUPS) - 8'(head);
    end
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================

  // The valid bit is taken straight from the port: the tail and the
  // ready flop must count the group accepted in this cycle.
  assign alloc_accept = alloc_valid & alloc_ready;
  assign alloc_write  = alloc_accept & ~split;

  // Whether the ROB is empty after this edge, without and with a retire.
  // In the cycle after a split the tail is not yet reset, but the ROB is
  // already empty.
  assign stays_empty = (empty | split_valid) & ~alloc_accept;
  assign empties     = last_group & ~alloc_accept;

  // ==========================================================================
  // Head
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= '0;
      head_phase <= 1'b0;
    end else if (retire) begin
      head       <= head_step;
      head_phase <= head_step_phase;
    end
  end

  // ==========================================================================
  // Tail and allocation index
  // ==========================================================================

  // A split empties the ROB by moving the tail to the new head. This is
  // done from the decision register, one edge late, to keep the tail off
  // the next-head loop. A group accepted in the decision cycle may still
  // step the tail at the first edge, but it is never written to the slices
  // and its index is reused once the tail is reset.
  always_comb begin
    if (split_valid) begin
      tail_next       = head;
      tail_next_phase = head_phase;
    end else if (alloc_accept) begin
      tail_next       = tail_step;
      tail_next_phase = tail_step_phase;
    end else begin
      tail_next       = tail;
      tail_next_phase = tail_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail       <= '0;
      tail_phase <= 1'b0;
      alloc_id   <= '0;
    end else begin
      tail       <= tail_next;
      tail_phase <= tail_next_phase;
      alloc_id   <= tail_next;
    end
  end

  // ==========================================================================
  // Flush hold-off
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (split) begin
      hold_count <= HOLD_LOAD;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  // ==========================================================================
  // Ready flop
  // ==========================================================================

  assign full_after = ~retire & (alloc_accept ? near_full : full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ready <= 1'b0;
    end else begin
      alloc_ready <= ~split & (hold_count == '0) & ~full_after;
    end
  end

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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) ~retire | ~empty);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) ~alloc_accept | ~full);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) occupancy <= 8'(GROUPS));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) alloc_id == tail);

  // The retire unit does not test the hold-off, because the ROB is
  // empty for as long as it runs.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (hold_count == '0) | empty | split_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) ~split_valid | ~alloc_accept);

endmodule
