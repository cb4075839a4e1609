// ----------------------------------------------------------------------------
// reset_rob_tb.sv
// Four-state reset check of the top
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module reset_rob_tb;

  import rob_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int CORE_PERIOD       = 909;
  localparam int REG_PERIOD        = 5000;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES  = 8;
  localparam int RUN_CYCLES        = 200;
  localparam int ACK_TIMEOUT       = 64;

  string label = "rob";

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                          clk = 1'b0;
  logic                          rst_n;
  logic                          alloc_valid;
  logic [ALLOC_W-1:0]            alloc_data;
  logic                          alloc_ready;
  logic [IDX_W-1:0]              alloc_id;
  logic [CMP_PORTS-1:0]          cmp_valid;
  logic [CMP_PORTS*CMP_W-1:0]    cmp_data;
  logic [LSF_PORTS*RECORD_W-1:0] lsf_record;
  logic [SLOTS-1:0]              commit_mask;
  logic [CKPT_W-1:0]             commit_checkpoint;
  logic [SLOTS*MAP_W-1:0]        commit_mapping;
  logic                          flush_valid;
  logic [REDIRECT_W-1:0]         flush_redirect;
  logic                          reg_clk = 1'b0;
  logic                          reg_rst_n;
  logic                          reg_req;
  logic                          reg_write;
  logic [REG_ADDR_W-1:0]         reg_addr;
  logic [REG_DATA_W-1:0]         reg_wdata;
  logic                          reg_ack;
  logic [REG_DATA_W-1:0]         reg_rdata;
  logic                          scan_en;
  logic [SCAN_CHAINS-1:0]        scan_in;
  logic [SCAN_CHAINS-1:0]        scan_out;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  rob dut (.*);

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  bit    core_watch = 1'b0;
  bit    reg_watch  = 1'b0;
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

  // scan_out is left out: it carries a chain's last register, which may be
  // an unreset data register, and it is read only in the shift mode, where
  // the scan shift simulation checks it.
  always @(negedge clk) begin
    if (core_watch) begin
      note_unknown("alloc_ready", $isunknown(alloc_ready), $sformatf("%b", alloc_ready));
      note_unknown("alloc_id", $isunknown(alloc_id), $sformatf("%b", alloc_id));
      note_unknown("commit_mask", $isunknown(commit_mask), $sformatf("%b", commit_mask));
      note_unknown("flush_valid", $isunknown(flush_valid), $sformatf("%b", flush_valid));
    end
  end

  always @(negedge reg_clk) begin
    if (reg_watch) begin
      note_unknown("reg_ack", $isunknown(reg_ack), $sformatf("%b", reg_ack));
    end
  end

  // ==========================================================================
  // Resets at their minimum length
  // ==========================================================================

  // Data inputs stay unknown throughout, because nothing is written.
  task automatic core_reset();
    rst_n       = 1'b0;
    scan_en     = 1'b0;
    alloc_valid = 1'b0;
    cmp_valid   = '0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n      = 1'b1;
    core_watch = 1'b1;
  endtask

  task automatic reg_reset();
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_watch = 1'b1;
  endtask

  // ==========================================================================
  // Register read after reset
  // ==========================================================================

  task automatic read_status(output bit answered);
    int waited;
    @(negedge reg_clk);
    reg_addr  = REG_STATUS;
    reg_write = 1'b0;
    reg_req   = 1'b1;
    for (waited = 0; waited < ACK_TIMEOUT && reg_ack !== 1'b1; waited++) begin
      @(negedge reg_clk);
    end
    reg_req   = 1'b0;
    reg_addr  = 'x;
    reg_write = 1'bx;
    for (; waited < 2 * ACK_TIMEOUT && reg_ack !== 1'b0; waited++) begin
      @(negedge reg_clk);
    end
    answered = waited < 2 * ACK_TIMEOUT;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    bit answered;
    bit released;

    void'($value$plusargs("label=%s", label));
    fork
      core_reset();
      reg_reset();
    join

    read_status(answered);
    repeat (RUN_CYCLES) begin
      @(negedge clk);
      released |= alloc_ready === 1'b1;
    end

    if (unknown_count > 0) begin
      $display("FAIL reset_x %s: unknown after reset:%s (%0d samples)", label, unknown_names, unknown_count);
    end else if (!released) begin
      $display("FAIL reset_x %s: alloc_ready never rose after reset", label);
    end else if (!answered) begin
      $display("FAIL reset_x %s: no reg_ack handshake after reset", label);
    end else begin
      $display("PASS reset_x %s: control outputs known after rst_n of %0d and reg_rst_n of %0d cycles",
               label, CORE_RESET_CYCLES, REG_RESET_CYCLES);
    end
    $finish;
  end

endmodule
