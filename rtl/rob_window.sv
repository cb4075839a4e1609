// ----------------------------------------------------------------------------
// rob_window.sv
// Three oldest groups of one slot, with forwarding
// ----------------------------------------------------------------------------

module rob_window
  import rob_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  window_step,
  input  logic [IDX_W-1:0]                      enter_group,

  input  logic                                  alloc_valid,
  input  logic [IDX_W-1:0]                      alloc_index,
  input  logic                                  alloc_live,
  input  logic [MAP_W-1:0]                      alloc_mapping,
  input  logic [PCOFF_W-1:0]                    alloc_pc_offset,
  input  logic [SHARE_W-1:0]                    alloc_share,

  input  logic [CMP_PORTS-1:0]                  cmp_valid,
  input  logic [CMP_PORTS-1:0][IDX_W-1:0]       cmp_group,
  input  logic [CMP_PORTS-1:0]                  cmp_fault,
  input  logic [CMP_PORTS-1:0]                  cmp_first,
  input  logic [LSF_FIRST-1:0][CMP_CAUSE_W-1:0] cmp_cause,

  input  logic [LSF_PORTS-1:0]                  land_accept,
  input  logic [LSF_PORTS-1:0]                  land_drop,
  input  logic [LSF_PORTS-1:0][IDX_W-1:0]       land_group,
  input  logic [LSF_PORTS-1:0][RECORD_W-1:0]    land_record,

  input  logic                                  flush_valid,
  input  logic [GROUPS-1:0]                     flush_mask,

  input  logic                                  status_valid,
  input  logic                                  status_live,
  input  logic                                  status_done,
  input  logic [1:0]                            status_kind,
  input  logic [CMP_CAUSE_W-1:0]                status_ecause,
  input  logic [MAP_W-1:0]                      payload_mapping,
  input  logic [PCOFF_W-1:0]                    payload_pc_offset,
  input  logic [SHARE_W-1:0]                    payload_share,
  input  logic                                  queue_hit,
  input  logic [RECORD_W-1:0]                   queue_record,
  input  logic [RECORD_W-1:0]                   macro_record,

  input  logic                                  retire_valid,
  input  logic [IDX_W-1:0]                      retire_group,

  output logic [IDX_W-1:0]                      oldest_group,

  output logic [WINDOW_ENTRIES-1:0]             win_valid,
  output logic [WINDOW_ENTRIES-1:0]             win_ready,
  output logic [WINDOW_ENTRIES-1:0]             win_stop,

  output logic                                  out_live,
  output logic [MAP_W-1:0]                      out_mapping,
  output logic [SHARE_W-1:0]                    out_share,
  output logic [PCOFF_W-1:0]                    out_pc_offset,
  output logic [CAUSE_W-1:0]                    out_cause,
  output logic [ADDR_W-1:0]                     out_address
);

  typedef struct packed {
    logic               valid;
    logic               live;
    logic               done;
    logic [1:0]         kind;
    logic [CODE_W-1:0]  code;
    logic [ADDR_W-1:0]  address;
    logic [MAP_W-1:0]   mapping;
    logic [PCOFF_W-1:0] pc_offset;
    logic [SHARE_W-1:0] share;
  } entry_t;

  entry_t [WINDOW_ENTRIES-1:0]             entry;
  logic   [WINDOW_ENTRIES-1:0][IDX_W-1:0]  entry_group;
  entry_t                                  enter;
  logic   [RECORD_W-1:0]                   enter_record;

  // ==========================================================================
  // Entering group
  // ==========================================================================

  // A record still in the drain queue is newer than the macro word.
  assign enter_record = queue_hit ? queue_record : macro_record;

  always_comb begin
    enter.valid     = status_valid;
    enter.live      = status_live;
    enter.done      = status_done;
    enter.kind      = status_kind;
    enter.code      = (status_kind == KIND_LSF) ? enter_record[RCAUSE_LSB +: RCAUSE_W] : CODE_W'(status_ecause);
    enter.address   = enter_record[ADDR_LSB +: ADDR_W];
    enter.mapping   = payload_mapping;
    enter.pc_offset = payload_pc_offset;
    enter.share     = payload_share;
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar k = 0; k < WINDOW_ENTRIES; k++) begin : gen_entry
    entry_t            base;
    logic [IDX_W-1:0]  base_group;
    entry_t            next;
    logic              next_stop;
    logic              payload_load;
    logic              code_load;
    logic              address_load;

    // base content after the step
    if (k < WINDOW_ENTRIES - 1) begin : gen_inner
      assign base       = window_step ? entry[k+1] : entry[k];
      assign base_group = window_step ? entry_group[k+1] : entry_group[k];
    end else begin : gen_last
      assign base       = window_step ? enter : entry[k];
      assign base_group = window_step ? enter_group : entry_group[k];
    end

    // forwarding, in priority order: allocation, completion and landing
    // record, then the base content
    always_comb begin
      logic                   flushed;
      logic                   alloc_hit;
      logic [CMP_PORTS-1:0]   hit;
      logic                   any_hit;
      logic                   stop_new;
      logic [1:0]             kind_new;
      logic [CMP_CAUSE_W-1:0] cause_new;
      logic                   take;
      logic                   record_hit;
      logic                   drop_hit;
      logic [RECORD_W-1:0]    record;

      flushed = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        flushed = flushed | (flush_mask[g] & (base_group == IDX_W'(g)));
      end
      flushed = flushed & flush_valid;

      alloc_hit = alloc_valid & (alloc_index == base_group);

      any_hit   = 1'b0;
      stop_new  = 1'b0;
      kind_new  = KIND_NONE;
      cause_new = '0;
      for (int i = 0; i < CMP_PORTS; i++) begin
        hit[i]      = cmp_valid[i] & (cmp_group[i] == base_group);
        any_hit     = any_hit | hit[i];
        stop_new    = stop_new | (hit[i] & cmp_first[i]);
        kind_new[1] = kind_new[1] | (hit[i] & cmp_first[i] & ((i >= LSF_FIRST) | ~cmp_fault[i]));
        kind_new[0] = kind_new[0] | (hit[i] & cmp_first[i] & ((i < LSF_FIRST) | ~cmp_fault[i]));
      end
      for (int i = 0; i < LSF_FIRST; i++) begin
        cause_new = cause_new | ({CMP_CAUSE_W{hit[i] & cmp_first[i] & cmp_fault[i]}} & cmp_cause[i]);
      end
      take     = any_hit & base.valid & base.live & ~base.done & ~alloc_hit;

      record_hit = 1'b0;
      drop_hit   = 1'b0;
      record     = '0;
      for (int j = 0; j < LSF_PORTS; j++) begin
        if (land_group[j] == base_group) begin
          record_hit = record_hit | land_accept[j];
          drop_hit   = drop_hit | land_drop[j];
          record     = record | ({RECORD_W{land_accept[j]}} & land_record[j]);
        end
      end

      next = base;

      if (alloc_hit) begin
        next.live      = alloc_live;
        next.done      = 1'b0;
        next.kind      = KIND_NONE;
        next.mapping   = alloc_mapping;
        next.pc_offset = alloc_pc_offset;
        next.share     = alloc_share;
      end else if (take) begin
        next.done = 1'b1;
        next.kind = kind_new;
      end else if (drop_hit) begin
        next.kind = KIND_REFETCH;
      end

      // the load-store code arrives with the landing record, a cycle later
      if (take && (kind_new == KIND_EXEC)) begin
        next.code = CODE_W'(cause_new);
      end else if (take && (kind_new == KIND_REFETCH)) begin
        next.code = CODE_REFETCH;
      end else if (record_hit) begin
        next.code = record[RCAUSE_LSB +: RCAUSE_W];
      end else if (drop_hit) begin
        next.code = CODE_DROPPED;
      end

      if (record_hit) begin
        next.address = record[ADDR_LSB +: ADDR_W];
      end

      next.valid = ~flushed & (alloc_hit | base.valid);

      // A drop turns kind 10 into 11 and never changes whether the slot
      // stops, so it is left out of the summary to keep the loop short.
      if (alloc_hit) begin
        next_stop = 1'b0;
      end else if (take) begin
        next_stop = stop_new;
      end else begin
        next_stop = base.done & (base.kind != KIND_NONE);
      end
      next_stop = next_stop & next.valid;

      payload_load = window_step | alloc_hit;
      code_load    = window_step | take | record_hit | drop_hit;

      // The address is read only under kind 10, and a group that turns
      // to kind 10 in the window gets its address from the landing record.
      address_load = record_hit | (window_step & (base.kind == KIND_LSF));
    end

    // status and summary
    logic               valid_r;
    logic [IDX_W-1:0]   group_r;
    logic               summary_valid;
    logic               summary_ready;
    logic               summary_stop;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_r       <= 1'b0;
        group_r       <= IDX_W'(k);
        summary_valid <= 1'b0;
        summary_ready <= 1'b0;
        summary_stop  <= 1'b0;
      end else begin
        valid_r       <= next.valid;
        group_r       <= base_group;
        summary_valid <= next.valid;
        summary_ready <= next.valid & (~next.live | next.done);
        summary_stop  <= next_stop;
      end
    end

    logic               live_r;
    logic               done_r;
    logic [1:0]         kind_r;

    always_ff @(posedge clk) begin
      live_r <= next.live;
      done_r <= next.done;
      kind_r <= next.kind;
    end

    // payload fields
    logic               payload_clk;
    logic [MAP_W-1:0]   mapping_r;
    logic [PCOFF_W-1:0] pc_offset_r;
    logic [SHARE_W-1:0] share_r;

    rob_clock_gate u_payload_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (payload_load),
      .scan_en   (scan_en),
      .gated_clk (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      mapping_r   <= next.mapping;
      pc_offset_r <= next.pc_offset;
      share_r     <= next.share;
    end

    // fault fields
    logic               code_clk;
    logic               address_clk;
    logic [CODE_W-1:0]  code_r;
    logic [ADDR_W-1:0]  address_r;

    rob_clock_gate u_code_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (code_load),
      .scan_en   (scan_en),
      .gated_clk (code_clk)
    );

    always_ff @(posedge code_clk) begin
      code_r <= next.code;
    end

    rob_clock_gate u_address_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (address_load),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address_r <= next.address;
    end

    assign entry[k].valid     = valid_r;
    assign entry[k].live      = live_r;
    assign entry[k].done      = done_r;
    assign entry[k].kind      = kind_r;
    assign entry[k].code      = code_r;
    assign entry[k].address   = address_r;
    assign entry[k].mapping   = mapping_r;
    assign entry[k].pc_offset = pc_offset_r;
    assign entry[k].share     = share_r;
    assign entry_group[k]     = group_r;
    assign win_valid[k]       = summary_valid;
    assign win_ready[k]       = summary_ready;
    assign win_stop[k]        = summary_stop;
  end

  assign oldest_group = entry_group[0];

  // ==========================================================================
  // Retiring entry
  // ==========================================================================

  entry_t retire_entry;
  logic   output_clk;

  always_comb begin
    retire_entry = '0;
    for (int k = 0; k < WINDOW_ENTRIES; k++) begin
      if (entry_group[k] == retire_group) begin
        retire_entry = retire_entry | entry[k];
      end
    end
  end

  rob_clock_gate u_output_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (retire_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      out_live <= 1'b0;
    end else begin
      out_live <= retire_entry.live;
    end
  end

  always_ff @(posedge output_clk) begin
    out_mapping   <= retire_entry.mapping;
    out_share     <= retire_entry.share;
    out_pc_offset <= retire_entry.pc_offset;
    out_cause     <= {retire_entry.kind, retire_entry.code};
    out_address   <= retire_entry.address;
  end

endmodule
