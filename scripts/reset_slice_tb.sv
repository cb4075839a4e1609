// ----------------------------------------------------------------------------
// reset_slice_tb.sv
// Four-state reset check of the slot slice
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module reset_slice_tb;

  import rob_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // The slice sees the core reset through the top's pipeline, which
  // delays it but keeps its length.
  localparam int PERIOD       = 909;
  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES   = 200;

  string label = "rob_slice";

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                                   clk = 1'b0;
  logic                                   rst_n;
  logic                                   scan_en;
  logic [SLICE_CHAINS-1:0]                scan_in;
  logic [SLICE_CHAINS-1:0]                scan_out;
  logic                                   alloc_valid;
  logic [IDX_W-1:0]                       alloc_index;
  logic                                   alloc_live;
  logic [WORD_W-1:0]                      alloc_word;
  logic [CMP_PORTS-1:0]                   cmp_valid;
  logic [CMP_PORTS-1:0][IDX_W-1:0]        cmp_group;
  logic [CMP_PORTS-1:0]                   cmp_fault;
  logic [CMP_PORTS-1:0]                   cmp_refetch;
  logic [LSF_FIRST-1:0][CMP_CAUSE_W-1:0]  cmp_cause;
  logic [LSF_PORTS-1:0][RECORD_W-1:0]     lsf_record;
  logic [IDX_W-1:0]                       head;
  logic                                   flush_valid;
  logic [GROUPS-1:0]                      flush_mask;
  logic                                   retire_valid;
  logic [IDX_W-1:0]                       retire_group;
  logic [WINDOW_ENTRIES-1:0]              win_valid;
  logic [WINDOW_ENTRIES-1:0]              win_ready;
  logic [WINDOW_ENTRIES-1:0]              win_stop;
  logic                                   out_live;
  logic [MAP_W-1:0]                       out_mapping;
  logic [SHARE_W-1:0]                     out_share;
  logic [PCOFF_W-1:0]                     out_pc_offset;
  logic [CAUSE_W-1:0]                     out_cause;
  logic [ADDR_W-1:0]                      out_address;
  logic                                   rst_done;

  always #(PERIOD / 2) clk = ~clk;

  rob_slice dut (.*);

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  bit    watch = 1'b0;
  int    unknown_count = 0;
  string unknown_names = "";
  bit    seen [string];

  function automatic void note_unknown(string name, bit unknown, string value);
    if (unknown) begin
      if (!seen.exists(name)) begin
        $display("unknown: %s = %s from %0t ps", name, value, $time);
        unknown_names = {unknown_names, " ", name};
        seen[name] = 1'b1;
      end
      unknown_count++;
    end
  endfunction

  always @(negedge clk) begin
    if (watch) begin
      note_unknown("win_valid", $isunknown(win_valid), $sformatf("%b", win_valid));
      note_unknown("win_ready", $isunknown(win_ready), $sformatf("%b", win_ready));
      note_unknown("win_stop", $isunknown(win_stop), $sformatf("%b", win_stop));
      note_unknown("out_live", $isunknown(out_live), $sformatf("%b", out_live));
      note_unknown("rst_done", $isunknown(rst_done), $sformatf("%b", rst_done));
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  // The top holds every valid low and the head at zero while it is in
  // reset. Indices, masks and data stay unknown, because nothing is
  // written.
  initial begin
    bit released;

    void'($value$plusargs("label=%s", label));
    rst_n        = 1'b0;
    scan_en      = 1'b0;
    alloc_valid  = 1'b0;
    cmp_valid    = '0;
    flush_valid  = 1'b0;
    retire_valid = 1'b0;
    head         = '0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    watch = 1'b1;

    repeat (RUN_CYCLES) begin
      @(negedge clk);
      released |= rst_done === 1'b1;
    end

    if (unknown_count > 0) begin
      $display("FAIL reset_x %s: unknown after reset:%s (%0d samples)", label, unknown_names, unknown_count);
    end else if (!released) begin
      $display("FAIL reset_x %s: rst_done never rose after reset", label);
    end else begin
      $display("PASS reset_x %s: control outputs known after rst_n of %0d cycles", label, RESET_CYCLES);
    end
    $finish;
  end

endmodule
