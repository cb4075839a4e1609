// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift simulation through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module scan_shift_tb;

  import rob_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

`ifdef SCAN_TOP
  localparam int CHAINS = SCAN_CHAINS;
`else
  localparam int CHAINS = SLICE_CHAINS;
`endif
  localparam int PERIOD  = 10000;
  localparam int PATTERN = 256;

  string label = "scan";
  int    registers;

  // ==========================================================================
  // Design
  // ==========================================================================

  // Only the shift ports are driven. Every other input floats, because
  // with scan_en high no register may depend on it.
  logic              clk = 1'b0;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

`ifdef SCAN_TOP
  rob dut (
    .clk      (clk),
    .reg_clk  (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  rob_slice dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain is first filled with zeros, which gives its polarity at
  // the output. A one then starts a pseudo-random pattern of its own, so
  // the first change at the output gives the chain's length, and every
  // later bit must equal the input of that many cycles before.
  bit          polarity [CHAINS];
  int          length [CHAINS];
  int          errors [CHAINS];
  bit          sent [CHAINS][$];
  logic [31:0] lfsr [CHAINS];

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  initial begin
    int cycles;
    int total;
    int failed;

    void'($value$plusargs("label=%s", label));
    if (!$value$plusargs("registers=%d", registers) || registers <= 0) begin
      $display("FAIL scan_shift %s: no register count given", label);
      $finish;
    end
    cycles = registers + 8;

    scan_en = 1'b1;
    scan_in = '0;
    repeat (cycles) @(negedge clk);

    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity[chain] = scan_out[chain];
      length[chain]   = $isunknown(scan_out[chain]) ? -2 : -1;
      lfsr[chain]     = 32'h1F35_A7C9 + 32'h9E37 * chain;
    end

    for (int cycle = 0; cycle < cycles + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == -1 && scan_out[chain] !== polarity[chain]) begin
          length[chain] = cycle;
        end
        if (length[chain] > 0) begin
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ polarity[chain])) begin
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(cycle == 0 ? 1'b1 : next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
      @(negedge clk);
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    total  = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == -2) begin
        $display("FAIL scan_shift %s chain %0d: output unknown after %0d shifts", label, chain, cycles);
        failed++;
      end else if (length[chain] <= 0) begin
        $display("FAIL scan_shift %s chain %0d: the pattern never reached scan_out", label, chain);
        failed++;
      end else if (errors[chain] > 0) begin
        $display("FAIL scan_shift %s chain %0d: %0d of %0d bits wrong at scan_out", label, chain,
                 errors[chain], cycles + PATTERN - length[chain]);
        failed++;
      end else begin
        $display("chain %0d: %0d registers, %s", chain, length[chain], polarity[chain] ? "inverting" : "not inverting");
        total += length[chain];
      end
    end

    if (failed == 0 && total != registers) begin
      $display("FAIL scan_shift %s: chains hold %0d registers, the netlist has %0d", label, total, registers);
    end else if (failed == 0) begin
      $display("PASS scan_shift %s: %0d chains, %0d registers, %0d pattern bits each", label, CHAINS, total, PATTERN);
    end
    $finish;
  end

endmodule
