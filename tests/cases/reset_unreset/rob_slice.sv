// ----------------------------------------------------------------------------
// rob_slice.sv
// Slice whose window valid bits have no reset
// ----------------------------------------------------------------------------

module rob_slice
  import rob_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [SLICE_CHAINS-1:0]               scan_in,
  output logic [SLICE_CHAINS-1:0]               scan_out,
  input  logic                                  alloc_valid,
  input  logic [IDX_W-1:0]                      alloc_index,
  input  logic                                  alloc_live,
  input  logic [WORD_W-1:0]                     alloc_word,
  input  logic [CMP_PORTS-1:0]                  cmp_valid,
  input  logic [CMP_PORTS-1:0][IDX_W-1:0]       cmp_group,
  input  logic [CMP_PORTS-1:0]                  cmp_fault,
  input  logic [CMP_PORTS-1:0]                  cmp_refetch,
  input  logic [LSF_FIRST-1:0][CMP_CAUSE_W-1:0] cmp_cause,
  input  logic [LSF_PORTS-1:0][RECORD_W-1:0]    lsf_record,
  input  logic [IDX_W-1:0]                      head,
  input  logic                                  flush_valid,
  input  logic [GROUPS-1:0]                     flush_mask,
  input  logic                                  retire_valid,
  input  logic [IDX_W-1:0]                      retire_group,
  output logic [WINDOW_ENTRIES-1:0]             win_valid,
  output logic [WINDOW_ENTRIES-1:0]             win_ready,
  output logic [WINDOW_ENTRIES-1:0]             win_stop,
  output logic                                  out_live,
  output logic [MAP_W-1:0]                      out_mapping,
  output logic [SHARE_W-1:0]                    out_share,
  output logic [PCOFF_W-1:0]                    out_pc_offset,
  output logic [CAUSE_W-1:0]                    out_cause,
  output logic [ADDR_W-1:0]                     out_address,
  output logic                                  rst_done
);

  assign scan_out = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_ready <= '0;
      win_stop  <= '0;
      out_live  <= 1'b0;
      rst_done  <= 1'b0;
    end else begin
      rst_done <= 1'b1;
    end
  end

  // the fault: valid is loaded by allocation alone
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      win_valid <= {WINDOW_ENTRIES{alloc_live}};
    end
  end

endmodule
