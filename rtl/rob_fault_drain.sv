// ----------------------------------------------------------------------------
// rob_fault_drain.sv
// Drain queue of fault records into the fault macro
// ----------------------------------------------------------------------------

module rob_fault_drain
  import rob_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [LSF_PORTS-1:0]               record_offer,
  input  logic [LSF_PORTS-1:0]               record_take,
  input  logic [LSF_PORTS-1:0][IDX_W-1:0]    record_group,
  input  logic [LSF_PORTS-1:0][RECORD_W-1:0] record_data,

  input  logic [IDX_W-1:0]                   h,
  input  logic                               retire_clear,
  input  logic [IDX_W-1:0]                   retired_group,
  input  logic                               flush_valid,
  input  logic [GROUPS-1:0]                  flush_mask,

  output logic [LSF_PORTS-1:0]               land_accept,
  output logic [LSF_PORTS-1:0]               land_drop,
  output logic [LSF_PORTS-1:0][IDX_W-1:0]    land_group,
  output logic [LSF_PORTS-1:0][RECORD_W-1:0] land_record,

  input  logic [IDX_W-1:0]                   lookup_group,
  output logic                               lookup_hit,
  output logic [RECORD_W-1:0]                lookup_record,

  output logic                               write_enable,
  output logic [IDX_W-1:0]                   write_address,
  output logic [RECORD_W-1:0]                write_data
);

  localparam int RANK_W = $clog2(DRAIN_ENTRIES + 1);
  localparam int PAIRS  = DRAIN_ENTRIES * (DRAIN_ENTRIES - 1) / 2;

  function automatic int pair(input int low, input int high);
    return low * (2 * DRAIN_ENTRIES - low - 1) / 2 + high - low - 1;
  endfunction

  // Age from the slice's head copy, without the modulo subtraction.
  function automatic logic older(input logic [IDX_W-1:0] a,
                                 input logic [IDX_W-1:0] b,
                                 input logic [IDX_W-1:0] base);
    logic a_after;
    logic b_after;
    a_after = (a >= base);
    b_after = (b >= base);
    return (a_after & ~b_after) | ((a_after == b_after) & (a < b));
  endfunction

  function automatic logic mask_bit(input logic [GROUPS-1:0] mask,
                                   input logic [IDX_W-1:0]  group);
    logic hit;
    hit = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      hit = hit | (mask[g] & (group == IDX_W'(g)));
    end
    return hit;
  endfunction

  // ==========================================================================
  // Landing registers
  // ==========================================================================

  // Records wait here one cycle, so that the age order and the free count
  // are formed from registers rather than from the completion ports.
  logic [LSF_PORTS-1:0]               land_valid;
  logic [LSF_PORTS-1:0][IDX_W-1:0]    land_group_q;
  logic [LSF_PORTS-1:0][RECORD_W-1:0] land_record_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= '0;
    end else begin
      land_valid <= record_take;
    end
  end

  for (genvar j = 0; j < LSF_PORTS; j++) begin : gen_land
    logic land_clk;

    rob_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (record_offer[j]),
      .scan_en   (scan_en),
      .gated_clk (land_clk)
    );

    logic [IDX_W-1:0]    group_r;
    logic [RECORD_W-1:0] record_r;

    always_ff @(posedge land_clk) begin
      group_r  <= record_group[j];
      record_r <= record_data[j];
    end

    assign land_group_q[j]  = group_r;
    assign land_record_q[j] = record_r;
  end

  assign land_group  = land_group_q;
  assign land_record = land_record_q;

  // ==========================================================================
  // Queue state
  // ==========================================================================

  logic [DRAIN_ENTRIES-1:0]                    entry_valid;
  logic [DRAIN_ENTRIES-1:0][IDX_W-1:0]         entry_group;
  logic [DRAIN_ENTRIES-1:0][RECORD_W-1:0]      entry_record;
  logic [PAIRS-1:0]                            pair_older;
  logic [DRAIN_ENTRIES-1:0][DRAIN_ENTRIES-1:0] entry_older;

  // one flop a pair of entries, set when the lower entry entered first
  always_comb begin
    for (int e = 0; e < DRAIN_ENTRIES; e++) begin
      for (int f = 0; f < DRAIN_ENTRIES; f++) begin
        if (e < f) begin
          entry_older[e][f] = pair_older[pair(e, f)];
        end else if (e > f) begin
          entry_older[e][f] = ~pair_older[pair(f, e)];
        end else begin
          entry_older[e][f] = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Write into the macro
  // ==========================================================================

  logic [DRAIN_ENTRIES-1:0] entry_pop;

  always_comb begin
    for (int e = 0; e < DRAIN_ENTRIES; e++) begin
      entry_pop[e] = entry_valid[e];
      for (int f = 0; f < DRAIN_ENTRIES; f++) begin
        if (f != e) begin
          entry_pop[e] = entry_pop[e] & (~entry_valid[f] | entry_older[e][f]);
        end
      end
    end
  end

  always_comb begin
    write_address = '0;
    write_data    = '0;
    for (int e = 0; e < DRAIN_ENTRIES; e++) begin
      write_address = write_address | ({IDX_W{entry_pop[e]}} & entry_group[e]);
      write_data    = write_data | ({RECORD_W{entry_pop[e]}} & entry_record[e]);
    end
  end

  assign write_enable = |entry_valid;

  // ==========================================================================
  // Acceptance, oldest group first
  // ==========================================================================

  logic [LSF_PORTS-1:0]                 land_compete;
  logic [LSF_PORTS-1:0]                 land_flushed;
  logic [LSF_PORTS-1:0][RANK_W-1:0]     land_rank;
  logic [DRAIN_ENTRIES-1:0]             entry_free;
  logic [DRAIN_ENTRIES-1:0][RANK_W-1:0] free_below;
  logic [RANK_W-1:0]                    free_count;

  // A record of the group cleared at this edge is discarded before it
  // competes. A flushed record may still take an entry, which is left empty.
  // No other record can lose to it, because the ROB is empty after a split.
  always_comb begin
    for (int j = 0; j < LSF_PORTS; j++) begin
      land_compete[j] = land_valid[j] & ~(retire_clear & (land_group_q[j] == retired_group));
      land_flushed[j] = flush_valid & mask_bit(flush_mask, land_group_q[j]);
    end
  end

  always_comb begin
    for (int j = 0; j < LSF_PORTS; j++) begin
      land_rank[j] = '0;
      for (int k = 0; k < LSF_PORTS; k++) begin
        if (k != j && land_compete[k] && older(land_group_q[k], land_group_q[j], h)) begin
          land_rank[j] = land_rank[j] + 1'b1;
        end
      end
    end
  end

  // The entry written into the macro at this edge is free for a new record.
  always_comb begin
    free_count = '0;
    for (int e = 0; e < DRAIN_ENTRIES; e++) begin
      entry_free[e] = ~entry_valid[e] | entry_pop[e];
      free_below[e] = free_count;
      free_count    = free_count + RANK_W'(entry_free[e]);
    end
  end

  always_comb begin
    for (int j = 0; j < LSF_PORTS; j++) begin
      land_accept[j] = land_compete[j] & (land_rank[j] < free_count);
      land_drop[j]   = land_compete[j] & ~land_accept[j];
    end
  end

  // ==========================================================================
  // Entry update
  // ==========================================================================

  // The r-th oldest accepted record goes to the r-th free entry by index, so
  // entries written together are ordered by index.
  logic [DRAIN_ENTRIES-1:0][LSF_PORTS-1:0] entry_select;
  logic [DRAIN_ENTRIES-1:0]                entry_write;
  logic [DRAIN_ENTRIES-1:0]                entry_kill;
  logic [DRAIN_ENTRIES-1:0]                entry_valid_d;
  logic [DRAIN_ENTRIES-1:0][IDX_W-1:0]     entry_group_d;
  logic [DRAIN_ENTRIES-1:0][RECORD_W-1:0]  entry_record_d;

  always_comb begin
    for (int e = 0; e < DRAIN_ENTRIES; e++) begin
      entry_write[e]    = 1'b0;
      entry_group_d[e]  = '0;
      entry_record_d[e] = '0;
      entry_valid_d[e]  = 1'b0;
      for (int j = 0; j < LSF_PORTS; j++) begin
        entry_select[e][j] = entry_free[e] & land_compete[j] & (land_rank[j] == free_below[e]);
        entry_write[e]     = entry_write[e] | entry_select[e][j];
        entry_group_d[e]   = entry_group_d[e] | ({IDX_W{entry_select[e][j]}} & land_group_q[j]);
        entry_record_d[e]  = entry_record_d[e] | ({RECORD_W{entry_select[e][j]}} & land_record_q[j]);
        entry_valid_d[e]   = entry_valid_d[e] | (entry_select[e][j] & ~land_flushed[j]);
      end

      entry_kill[e] = (flush_valid & mask_bit(flush_mask, entry_group[e])) | (retire_clear & (entry_group[e] == retired_group));
      if (!entry_write[e]) begin
        entry_valid_d[e] = entry_valid[e] & ~entry_pop[e] & ~entry_kill[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_d;
    end
  end

  // entries written together are ordered by index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_older <= '0;
    end else begin
      for (int e = 0; e < DRAIN_ENTRIES; e++) begin
        for (int f = e + 1; f < DRAIN_ENTRIES; f++) begin
          if (entry_write[e] || entry_write[f]) begin
            pair_older[pair(e, f)] <= entry_write[f];
          end
        end
      end
    end
  end

  for (genvar e = 0; e < DRAIN_ENTRIES; e++) begin : gen_entry
    logic entry_clk;

    rob_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (entry_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [IDX_W-1:0]    group_r;
    logic [RECORD_W-1:0] record_r;

    always_ff @(posedge entry_clk) begin
      group_r  <= entry_group_d[e];
      record_r <= entry_record_d[e];
    end

    assign entry_group[e]  = group_r;
    assign entry_record[e] = record_r;
  end

  // ==========================================================================
  // Lookup for the entering window entry
  // ==========================================================================

  always_comb begin
    lookup_hit    = 1'b0;
    lookup_record = '0;
    for (int e = 0; e < DRAIN_ENTRIES; e++) begin
      if (entry_valid[e] && (entry_group[e] == lookup_group)) begin
        lookup_hit    = 1'b1;
        lookup_record = lookup_record | entry_record[e];
      end
    end
  end

endmodule
