// ----------------------------------------------------------------------------
// rob_sram_128x64.sv
// Two-clock 128x64 register file with write forwarding
// ----------------------------------------------------------------------------

module rob_sram_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic        read_clk;
  logic        write_clk;
  logic [63:0] macro_data;
  logic        forward;
  logic [63:0] forward_data;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  rob_clock_gate u_read_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  rob_clock_gate u_write_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // ==========================================================================
  // Macro
  // ==========================================================================

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // ==========================================================================
  // Same-word forwarding
  // ==========================================================================

  // The macro gives no defined data for a read and a write of one word at
  // one edge, so the written word is kept here and returned instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end else begin
      forward <= read_enable & write_enable & (read_address == write_address);
    end
  end

  always_ff @(posedge write_clk) begin
    forward_data <= write_data;
  end

  assign read_data = forward ? forward_data : macro_data;

endmodule
