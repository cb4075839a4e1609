// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv
// Register file macro cut to the group count
// ----------------------------------------------------------------------------

// Only the words below GROUPS are kept, because every address that the
// slice presents is a group index. The assertions hold the miter to that,
// so a proof with this model is a proof with the full macro.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int WORDS = rob_pkg::GROUPS;

  logic [63:0] word [WORDS];

  always_ff @(posedge wclk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (wen_in && waddr_in == 7'(w)) begin
        word[w] <= (word[w] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

  // a read and a write of one word at one edge return the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= '0;
      for (int w = 0; w < WORDS; w++) begin
        if (raddr_in == 7'(w)) begin
          rdata_out <= word[w];
        end
      end
    end
  end

  always_comb begin
    assert (!wen_in || waddr_in < 7'(WORDS));
    assert (!ren_in || raddr_in < 7'(WORDS));
  end

endmodule
