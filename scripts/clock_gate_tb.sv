// ----------------------------------------------------------------------------
// clock_gate_tb.sv
// Function check of the clock-gate cell model
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module clock_gate_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Inputs change in both clock phases, but never within GUARD of a rising
  // edge, where the cell's setup and hold make the outcome open.
  localparam int PERIOD = 909;
  localparam int HALF   = PERIOD / 2;
  localparam int GUARD  = 20;
  localparam int CYCLES = 2000;

  string label = "tb";

  logic clk    = 1'b0;
  logic enable = 1'b0;
  logic test   = 1'b0;
  wire  gated_clk;

  ICGx2_ASAP7_75t_L u_cell (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test),
    .CLK  (clk)
  );

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  // Cycle n starts with clk low at n * PERIOD and rises at n * PERIOD + HALF.
  int errors = 0;
  int pulses = 0;
  int expected_pulses = 0;
  int low_changes = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR clock_gate, cycle %0d: %s", $time / PERIOD, message);
  endfunction

  always @(posedge gated_clk)
    pulses++;

  // one input change at a random time inside [from, to)
  task automatic change_between(int from, int to);
    #($urandom_range(to - 1, from));
    if ($urandom_range(3) == 0)
      test = $urandom_range(1);
    else
      enable = $urandom_range(1);
  endtask

  task automatic run_cycle(bit low_first, bit low_second);
    bit held;
    fork
      begin
        if (low_first)
          change_between(GUARD, HALF / 2);
      end
      begin
        if (low_second) begin
          #(HALF / 2);
          change_between(0, HALF / 2 - GUARD);
        end
      end
    join
    if (low_first || low_second)
      low_changes++;

    // rising edge: the value held just before it decides the pulse
    #(HALF - $time % PERIOD - 1);
    held = enable | test;
    if (gated_clk !== 1'b0)
      fail("gated clock high while the clock is low");
    #1 clk = 1'b1;
    if (held)
      expected_pulses++;
    #(GUARD);
    if (gated_clk !== held)
      fail($sformatf("gated clock %b after the rising edge, the enable before it was %b", gated_clk, held));

    // changes while the clock is high must not reach the output
    change_between(0, HALF - 3 * GUARD);
    if (gated_clk !== held)
      fail($sformatf("gated clock %b followed an input change while the clock was high", gated_clk));
    #(PERIOD - $time % PERIOD - GUARD);
    if (gated_clk !== held)
      fail("gated clock changed before the falling edge");
    #(GUARD) clk = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("label=%s", label));

    // enable raised, then lowered, in the low phase, and the test input alone
    enable = 1'b0;
    test   = 1'b0;
    #(GUARD) enable = 1'b1;
    run_cycle(0, 0);
    #(HALF / 2) enable = 1'b0;
    run_cycle(0, 0);
    #(HALF / 2) test = 1'b1;
    run_cycle(0, 0);
    #(GUARD) test = 1'b0;
    run_cycle(0, 0);

    repeat (CYCLES)
      run_cycle($urandom_range(1), $urandom_range(1));

    if (pulses != expected_pulses)
      fail($sformatf("%0d gated clock pulses, expected %0d", pulses, expected_pulses));
    if (errors == 0)
      $display("PASS clock_gate %s: %0d cycles, %0d pulses, inputs changed while the clock was low in %0d",
               label, CYCLES + 4, pulses, low_changes);
    else
      $display("FAIL clock_gate %s: %0d errors", label, errors);
    $finish;
  end

endmodule
