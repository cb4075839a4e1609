// ----------------------------------------------------------------------------
// rob_slice_env.sv
// Input rules of the slice, as assumptions
// ----------------------------------------------------------------------------

// The top's pointers, decisions and flush mask are kept here as a model,
// and every slice input that the top drives is assumed equal to it. The
// retire and split choices and the top's acceptance are free inputs that
// the rules bound. The data of allocations, completions and records is
// free.

module rob_slice_env #(
  parameter integer GROUPS      = 120,
  parameter integer RESET_MIN   = 4,
  parameter integer RESET_AGAIN = 0
) (
  input  wire                clk,

  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                alloc_valid,
  input  wire [6:0]          alloc_index,
  input  wire [11:0]         cmp_valid,
  input  wire [83:0]         cmp_group,
  input  wire [6:0]          head,
  input  wire                flush_valid,
  input  wire [GROUPS-1:0]   flush_mask,
  input  wire                retire_valid,
  input  wire [6:0]          retire_group,

  input  wire [2:0]          win_valid,
  input  wire [2:0]          win_ready,
  input  wire [2:0]          win_stop,

  input  wire                decide_retire,
  input  wire                decide_split,
  input  wire                accept,

  output wire                check
);

  localparam [6:0] LAST = GROUPS - 1;
  localparam [2:0] HOLD_LOAD = 6;

  // ==========================================================================
  // Reset
  // ==========================================================================

  reg       rst_q      = 1'b0;
  reg [5:0] low_count  = 6'd0;
  reg [2:0] high_count = 3'd0;
  reg       reset_seen = 1'b0;

  always @(posedge clk) begin
    rst_q <= rst_n;
    if (rst_n) begin
      low_count <= 6'd0;
      if (high_count != 3'd7) high_count <= high_count + 3'd1;
    end else begin
      high_count <= 3'd0;
      if (low_count != 6'd63) low_count <= low_count + 6'd1;
      if (low_count >= RESET_MIN - 1) reset_seen <= 1'b1;
    end
  end

  // The top leaves reset three cycles after the slice's reset input rises
  // (two slice stages and its own register), and a completion at its port
  // in that cycle reaches the slice in the next.
  wire top_up  = rst_n & (high_count >= 3'd3);
  wire traffic = rst_n & (high_count >= 3'd4);

  assign check = reset_seen;

  // ==========================================================================
  // Model of the top
  // ==========================================================================

  reg  [6:0]        head_m      = 7'd0;
  reg               head_phase  = 1'b0;
  reg  [6:0]        tail_m      = 7'd0;
  reg               tail_phase  = 1'b0;
  reg  [6:0]        head_prev   = 7'd0;
  reg               retire_q    = 1'b0;
  reg               retire_late = 1'b0;
  reg               split_q     = 1'b0;
  reg               split_late  = 1'b0;
  reg               ready_m     = 1'b0;
  reg  [2:0]        hold        = 3'd0;
  reg               alloc_q     = 1'b0;
  reg  [6:0]        alloc_idx_q = 7'd0;
  reg  [GROUPS-1:0] mask_m      = {GROUPS{1'b0}};
  reg  [GROUPS-1:0] held        = {GROUPS{1'b0}};

  wire [6:0] head_step  = (head_m == LAST) ? 7'd0 : head_m + 7'd1;
  wire [6:0] tail_step  = (tail_m == LAST) ? 7'd0 : tail_m + 7'd1;
  wire       tail_step_phase = tail_phase ^ (tail_m == LAST);

  wire full       = (tail_m == head_m) & (tail_phase != head_phase);
  wire near_full  = (tail_step == head_m) & (tail_step_phase != head_phase);
  wire full_after = ~decide_retire & (accept ? near_full : full);

  // groups from the split group's successor up to the old tail, excluded
  reg [GROUPS-1:0] younger;
  integer g;
  always @* begin
    for (g = 0; g < GROUPS; g = g + 1) begin
      if (head_prev >= tail_m)
        younger[g] = (g > head_prev) | (g < tail_m);
      else
        younger[g] = (g > head_prev) & (g < tail_m);
    end
  end

  always @(posedge clk) begin
    if (!top_up) begin
      head_m      <= 7'd0;
      head_phase  <= 1'b0;
      tail_m      <= 7'd0;
      tail_phase  <= 1'b0;
      head_prev   <= 7'd0;
      retire_q    <= 1'b0;
      retire_late <= 1'b0;
      split_q     <= 1'b0;
      split_late  <= 1'b0;
      ready_m     <= 1'b0;
      hold        <= 3'd0;
      alloc_q     <= 1'b0;
      held        <= {GROUPS{1'b0}};
    end else begin
      head_prev   <= head_m;
      retire_q    <= decide_retire;
      retire_late <= retire_q;
      split_q     <= decide_split;
      split_late  <= split_q;

      if (decide_retire) begin
        head_m     <= head_step;
        head_phase <= head_phase ^ (head_m == LAST);
      end

      if (split_q) begin
        tail_m     <= head_m;
        tail_phase <= head_phase;
      end else if (accept) begin
        tail_m     <= tail_step;
        tail_phase <= tail_step_phase;
      end

      ready_m <= ~decide_split & (hold == 3'd0) & ~full_after;

      if (decide_split)
        hold <= HOLD_LOAD;
      else if (hold != 3'd0)
        hold <= hold - 3'd1;

      alloc_q     <= accept & ~decide_split;
      alloc_idx_q <= tail_m;

      if (decide_split) begin
        held <= {GROUPS{1'b0}};
      end else begin
        if (decide_retire) held[head_m] <= 1'b0;
        if (alloc_q) held[alloc_idx_q] <= 1'b1;
      end
    end

    if (split_q) mask_m <= younger;
  end

  // ==========================================================================
  // Rules
  // ==========================================================================

  // window entry that the top reads, by the groups retired in the last two
  // cycles
  wire [1:0] offset    = {1'b0, retire_q} + {1'b0, retire_late};
  wire [2:0] offset_select = {offset == 2'd2, offset == 2'd1, offset == 2'd0};
  wire       own_valid     = |(win_valid & offset_select);
  wire       own_ready     = |(win_ready & offset_select);
  wire       own_stop      = |(win_stop & offset_select);

  integer i;
  always @* begin
    // ROB-G96 packed-group reorder buffer: specification, section 8.1
    assume (!scan_en);

    // ROB-G96 reorder buffer: interface, section 7
    if (!rst_q && low_count < RESET_MIN) assume (!rst_n);
    if (RESET_AGAIN == 0 && rst_q) assume (rst_n);

    // ROB-G96 packed-group reorder buffer: specification, section 6.1
    // (a retire needs the group valid in every slice, so held by the top
    // and valid here; a slot that is not ready or stops leaves only a split)
    if (decide_retire) assume (traffic & held[head_m] & own_valid);
    if (decide_retire & (~own_ready | own_stop)) assume (decide_split);
    if (decide_split) assume (decide_retire);

    // ROB-G96 packed-group reorder buffer: specification, sections 4.2
    // and 6.3
    if (accept) assume (ready_m);

    // ROB-G96 packed-group reorder buffer: specification, sections 4.2,
    // 5.5, 5.6, 6.1 and 6.3 (what the top drives into the slice)
    assume (head == head_m);
    assume (retire_valid == retire_q);
    assume (retire_group == head_prev);
    assume (flush_valid == split_late);
    if (flush_valid) assume (flush_mask == mask_m);
    assume (alloc_valid == alloc_q);
    if (alloc_valid) assume (alloc_index == alloc_idx_q);

    // ROB-G96 reorder buffer: interface, sections 3 and 7, and
    // specification, section 3.3 (any completion once the core domain is
    // released, with a group index below GROUPS)
    if (!traffic) assume (cmp_valid == 12'd0);
    for (i = 0; i < 12; i = i + 1) begin
      if (cmp_valid[i]) assume (cmp_group[7*i +: 7] < GROUPS);

      // ROB-G96 reorder buffer: verification, section 7 (a completion in
      // the cycle of its group's acceptance lies outside the specification)
      if (cmp_valid[i] & alloc_valid) assume (cmp_group[7*i +: 7] != alloc_index);
    end
  end

endmodule
