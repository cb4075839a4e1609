// ----------------------------------------------------------------------------
// rob_slice.sv
// Slot slice of the reorder buffer
// ----------------------------------------------------------------------------

module rob_slice
  import rob_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [SLICE_CHAINS-1:0]           scan_in,
  output logic [SLICE_CHAINS-1:0]           scan_out,

  input  logic                              alloc_valid,
  input  logic [IDX_W-1:0]                  alloc_index,
  input  logic                              alloc_live,
  input  logic [WORD_W-1:0]                 alloc_word,

  input  logic [CMP_PORTS-1:0]              cmp_valid,
  input  logic [CMP_PORTS*IDX_W-1:0]        cmp_group,
  input  logic [CMP_PORTS-1:0]              cmp_fault,
  input  logic [CMP_PORTS-1:0]              cmp_refetch,
  input  logic [LSF_FIRST*CMP_CAUSE_W-1:0]  cmp_cause,
  input  logic [LSF_PORTS*RECORD_W-1:0]     lsf_record,

  input  logic [IDX_W-1:0]                  head,
  input  logic                              flush_valid,
  input  logic [GROUPS-1:0]                 flush_mask,
  input  logic                              retire_valid,
  input  logic [IDX_W-1:0]                  retire_group,

  output logic [WINDOW_ENTRIES-1:0]         win_valid,
  output logic [WINDOW_ENTRIES-1:0]         win_ready,
  output logic [WINDOW_ENTRIES-1:0]         win_stop,

  output logic                              out_live,
  output logic [MAP_W-1:0]                  out_mapping,
  output logic [SHARE_W-1:0]                out_share,
  output logic [PCOFF_W-1:0]                out_pc_offset,
  output logic [CAUSE_W-1:0]                out_cause,
  output logic [ADDR_W-1:0]                 out_address,

  output logic                              rst_done
);

  // ==========================================================================
  // Reset stage
  // ==========================================================================

  logic slice_rst_n;
  logic done_q;

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
    done_q      <= slice_rst_n;
  end

  assign rst_done = done_q;

  // chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  logic [SLICE_CHAINS-1:0] scan_unused;
  // verilator lint_on UNUSEDSIGNAL
  assign scan_unused = scan_in;
  assign scan_out    = '0;

  // ==========================================================================
  // Port unpacking
  // ==========================================================================

  logic [CMP_PORTS-1:0][IDX_W-1:0]       cmp_group_port;
  logic [LSF_FIRST-1:0][CMP_CAUSE_W-1:0] cmp_cause_port;
  logic [LSF_PORTS-1:0][RECORD_W-1:0]    lsf_record_port;
  logic [LSF_PORTS-1:0][IDX_W-1:0]       lsf_group_port;
  logic [LSF_PORTS-1:0]                  lsf_offer;

  assign cmp_group_port  = cmp_group;
  assign cmp_cause_port  = cmp_cause;
  assign lsf_record_port = lsf_record;

  // lowest-numbered port with fault or refetch among those hitting a group
  logic [CMP_PORTS-1:0] cmp_first;

  always_comb begin
    for (int i = 0; i < CMP_PORTS; i++) begin
      cmp_first[i] = cmp_valid[i] & (cmp_fault[i] | cmp_refetch[i]);
      for (int k = 0; k < i; k++) begin
        if (cmp_valid[k] && (cmp_fault[k] || cmp_refetch[k]) && (cmp_group_port[k] == cmp_group_port[i])) begin
          cmp_first[i] = 1'b0;
        end
      end
    end
  end

  for (genvar j = 0; j < LSF_PORTS; j++) begin : gen_lsf
    assign lsf_group_port[j] = cmp_group_port[LSF_FIRST+j];
    assign lsf_offer[j]      = cmp_valid[LSF_FIRST+j] & cmp_fault[LSF_FIRST+j];
  end

  // ==========================================================================
  // Head copy
  // ==========================================================================

  // A group is cleared at the edge after h leaves it, when the window steps
  // past it. The clear and the drain-queue kills then come from registers.
  logic [IDX_W-1:0] h;
  logic [IDX_W-1:0] enter_group;
  logic [IDX_W-1:0] read_address;
  logic             head_step;
  logic             window_step;
  logic [IDX_W-1:0] oldest_group;
  logic [IDX_W-1:0] h_next;
  logic [IDX_W-1:0] ahead_group;

  assign head_step = (head != h);
  assign h_next    = (h == IDX_W'(GROUPS - 1)) ? '0 : h + 1'b1;

  // (h + 3) mod GROUPS, the read address when the head steps by one
  assign ahead_group = (h >= IDX_W'(GROUPS - 3)) ? h - IDX_W'(GROUPS - 3) : h + IDX_W'(3);

  // (head + 2) mod GROUPS, for the group that enters the window next
  assign read_address = (head >= IDX_W'(GROUPS - 2)) ? head - IDX_W'(GROUPS - 2) : head + IDX_W'(2);

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      h           <= '0;
      enter_group <= IDX_W'(2);
      window_step <= 1'b0;
    end else begin
      h           <= head;
      enter_group <= read_address;
      window_step <= head_step;
    end
  end

  // ==========================================================================
  // Slot status
  // ==========================================================================

  logic                   alloc_write;
  logic [LSF_PORTS-1:0]   record_take;
  logic [LSF_PORTS-1:0]   land_accept;
  logic [LSF_PORTS-1:0]   land_drop;
  logic [LSF_PORTS-1:0][IDX_W-1:0]    land_group;
  logic [LSF_PORTS-1:0][RECORD_W-1:0] land_record;
  logic                   status_valid;
  logic                   status_live;
  logic                   status_done;
  logic [1:0]             status_kind;
  logic [CMP_CAUSE_W-1:0] status_ecause;
  logic                   ahead_record;

  assign alloc_write = alloc_valid & slice_rst_n;

  rob_slot_status u_status (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .alloc_valid (alloc_write),
    .alloc_index (alloc_index),
    .alloc_live  (alloc_live),
    .cmp_valid   (cmp_valid),
    .cmp_group   (cmp_group_port),
    .cmp_fault   (cmp_fault),
    .cmp_first   (cmp_first),
    .cmp_cause   (cmp_cause_port),
    .flush_valid (flush_valid),
    .flush_mask  (flush_mask),
    .retire_clear  (window_step),
    .retired_group (oldest_group),
    .drop_valid  (land_drop),
    .drop_group  (land_group),
    .read_group  (enter_group),
    .read_valid  (status_valid),
    .read_live   (status_live),
    .read_done   (status_done),
    .read_kind   (status_kind),
    .read_ecause (status_ecause),
    .ahead_group (ahead_group),
    .ahead_record (ahead_record),
    .record_take (record_take)
  );

  // ==========================================================================
  // Drain queue and fault macro
  // ==========================================================================

  logic                queue_hit;
  logic [RECORD_W-1:0] queue_record;
  logic                fault_write;
  logic [IDX_W-1:0]    fault_address;
  logic [RECORD_W-1:0] fault_data;
  logic [RECORD_W-1:0] fault_read;
  logic                fault_read_enable;

  rob_fault_drain u_drain (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .record_offer  (lsf_offer),
    .record_take   (record_take),
    .record_group  (lsf_group_port),
    .record_data   (lsf_record_port),
    .h             (h),
    .retire_clear  (window_step),
    .retired_group (oldest_group),
    .flush_valid   (flush_valid),
    .flush_mask    (flush_mask),
    .land_accept   (land_accept),
    .land_drop     (land_drop),
    .land_group    (land_group),
    .land_record   (land_record),
    .lookup_group  (enter_group),
    .lookup_hit    (queue_hit),
    .lookup_record (queue_record),
    .write_enable  (fault_write),
    .write_address (fault_address),
    .write_data    (fault_data)
  );

  // The macros are read only when the window will step at the next edge,
  // since their words are not used otherwise. The fault macro holds a
  // record of the entering group only if that group already had kind 10
  // in the cycle before the read, so other reads are left out to save
  // power. A head move other than one step reads as before.
  assign fault_read_enable = head_step & ((head != h_next) | ahead_record);

  rob_sram_128x64 u_fault_sram (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .read_enable   (fault_read_enable),
    .read_address  (read_address),
    .read_data     (fault_read),
    .write_enable  (fault_write),
    .write_address (fault_address),
    .write_data    (fault_data)
  );

  // ==========================================================================
  // Payload macro
  // ==========================================================================

  // verilator lint_off UNUSEDSIGNAL
  logic [WORD_W-1:0] payload_read;
  // verilator lint_on UNUSEDSIGNAL

  rob_sram_128x64 u_payload_sram (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .read_enable   (head_step),
    .read_address  (read_address),
    .read_data     (payload_read),
    .write_enable  (alloc_write),
    .write_address (alloc_index),
    .write_data    (alloc_word)
  );

  // ==========================================================================
  // Window
  // ==========================================================================

  rob_window u_window (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .scan_en           (scan_en),
    .window_step       (window_step),
    .enter_group       (enter_group),
    .alloc_valid       (alloc_write),
    .alloc_index       (alloc_index),
    .alloc_live        (alloc_live),
    .alloc_mapping     (alloc_word[MAP_LSB +: MAP_W]),
    .alloc_pc_offset   (alloc_word[PCOFF_LSB +: PCOFF_W]),
    .alloc_share       (alloc_word[PAYLOAD_W +: SHARE_W]),
    .cmp_valid         (cmp_valid),
    .cmp_group         (cmp_group_port),
    .cmp_fault         (cmp_fault),
    .cmp_first         (cmp_first),
    .cmp_cause         (cmp_cause_port),
    .land_accept       (land_accept),
    .land_drop         (land_drop),
    .land_group        (land_group),
    .land_record       (land_record),
    .flush_valid       (flush_valid),
    .flush_mask        (flush_mask),
    .status_valid      (status_valid),
    .status_live       (status_live),
    .status_done       (status_done),
    .status_kind       (status_kind),
    .status_ecause     (status_ecause),
    .payload_mapping   (payload_read[MAP_LSB +: MAP_W]),
    .payload_pc_offset (payload_read[PCOFF_LSB +: PCOFF_W]),
    .payload_share     (payload_read[PAYLOAD_W +: SHARE_W]),
    .queue_hit         (queue_hit),
    .queue_record      (queue_record),
    .macro_record      (fault_read),
    .retire_valid      (retire_valid),
    .retire_group      (retire_group),
    .oldest_group      (oldest_group),
    .win_valid         (win_valid),
    .win_ready         (win_ready),
    .win_stop          (win_stop),
    .out_live          (out_live),
    .out_mapping       (out_mapping),
    .out_share         (out_share),
    .out_pc_offset     (out_pc_offset),
    .out_cause         (out_cause),
    .out_address       (out_address)
  );

endmodule
