// ----------------------------------------------------------------------------
// rob_env.sv
// Input rules of the top, as assumptions
// ----------------------------------------------------------------------------

module rob_env #(
  parameter integer GROUPS    = 120,
  parameter integer RESET_MIN = 4
) (
  input  wire         clk,

  input  wire         rst_n,
  input  wire         reg_rst_n,
  input  wire         reg_req,
  input  wire         scan_en,
  input  wire         alloc_valid,
  input  wire         alloc_ready,
  input  wire [6:0]   alloc_id,
  input  wire [11:0]  cmp_valid,
  input  wire [215:0] cmp_data,

  output wire         check
);

  // ==========================================================================
  // Reset and release
  // ==========================================================================

  reg       rst_q      = 1'b0;
  reg [5:0] low_count  = 6'd0;
  reg       reset_seen = 1'b0;
  reg       released   = 1'b0;

  always @(posedge clk) begin
    rst_q <= rst_n;
    if (rst_n) begin
      low_count <= 6'd0;
      if (alloc_ready) released <= 1'b1;
    end else begin
      released <= 1'b0;
      if (low_count != 6'd63) low_count <= low_count + 6'd1;
      if (low_count >= RESET_MIN - 1) reset_seen <= 1'b1;
    end
  end

  assign check = reset_seen;

  // ==========================================================================
  // Rules
  // ==========================================================================

  integer i;
  always @* begin
    // ROB-G96 packed-group reorder buffer: specification, section 8.1
    assume (!scan_en);

    // ROB-G96 reorder buffer: interface, section 7 (one core reset at the
    // start, the register port idle and reset with it)
    if (!rst_q && low_count < RESET_MIN) assume (!rst_n);
    if (rst_q) assume (rst_n);
    assume (reg_rst_n == rst_n);
    assume (!reg_req);

    // ROB-G96 reorder buffer: interface, sections 2 and 3 (completions
    // once the core domain is released, for a group index below GROUPS)
    if (!released) assume (cmp_valid == 12'd0);
    for (i = 0; i < 12; i = i + 1) begin
      if (cmp_valid[i]) assume (cmp_data[18*i +: 7] < GROUPS);

      // ROB-G96 reorder buffer: verification, section 7 (a completion in
      // the cycle of its group's acceptance lies outside the specification)
      if (cmp_valid[i] & alloc_valid & alloc_ready) assume (cmp_data[18*i +: 7] != alloc_id);
    end
  end

endmodule
