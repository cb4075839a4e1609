// ----------------------------------------------------------------------------
// rob_pkg.sv
// Sizes and field positions of the reorder buffer
// ----------------------------------------------------------------------------

package rob_pkg;

  // ==========================================================================
  // Sizing
  // ==========================================================================

  localparam int GROUPS      = 120;
  localparam int SLOTS       = 8;
  localparam int IDX_W       = 7;
  localparam int SLOT_W      = 3;
  localparam int MEM_WORDS   = 128;

  // ==========================================================================
  // Allocation port
  // ==========================================================================

  localparam int PAYLOAD_W   = 52;
  localparam int HEADER_W    = 96;
  localparam int SHARE_W     = 12;
  localparam int ALLOC_W     = SLOTS * PAYLOAD_W + HEADER_W;
  localparam int WORD_W      = PAYLOAD_W + SHARE_W;

  // payload fields
  localparam int MAP_W       = 22;
  localparam int MAP_LSB     = 0;
  localparam int PCOFF_W     = 8;
  localparam int PCOFF_LSB   = 22;

  // header fields
  localparam int PC_W        = 64;
  localparam int PC_LSB      = 0;
  localparam int LIVE_LSB    = 64;
  localparam int CKPT_W      = 6;
  localparam int CKPT_LSB    = 72;

  // ==========================================================================
  // Completion and fault-record ports
  // ==========================================================================

  localparam int CMP_PORTS   = 12;
  localparam int CMP_W       = 18;
  localparam int LSF_PORTS   = 3;
  localparam int LSF_FIRST   = 9;
  localparam int RECORD_W    = 64;

  // completion fields
  localparam int CMP_GROUP_LSB   = 0;
  localparam int CMP_SLOT_LSB    = 7;
  localparam int CMP_FAULT_BIT   = 10;
  localparam int CMP_REFETCH_BIT = 11;
  localparam int CMP_CAUSE_LSB   = 12;
  localparam int CMP_CAUSE_W     = 6;

  // fault-record fields
  localparam int ADDR_W      = 56;
  localparam int ADDR_LSB    = 0;
  localparam int RCAUSE_W    = 8;
  localparam int RCAUSE_LSB  = 56;

  // ==========================================================================
  // Commit and redirect ports
  // ==========================================================================

  localparam int COMMIT_W    = SLOTS + CKPT_W + SLOTS * MAP_W;
  localparam int REDIRECT_W  = 80;
  localparam int CAUSE_W     = 10;

  // redirect fields
  localparam int RD_PC_LSB   = 0;
  localparam int RD_CAUSE_LSB = 64;
  localparam int RD_CKPT_LSB = 74;

  // cause kinds, in cause bits 9 and 8
  localparam logic [1:0] KIND_NONE     = 2'b00;
  localparam logic [1:0] KIND_EXEC     = 2'b01;
  localparam logic [1:0] KIND_LSF      = 2'b10;
  localparam logic [1:0] KIND_REFETCH  = 2'b11;

  // refetch codes, in cause bits 7 to 0
  localparam logic [7:0] CODE_REFETCH  = 8'h00;
  localparam logic [7:0] CODE_DROPPED  = 8'h01;

  // ==========================================================================
  // Register port
  // ==========================================================================

  localparam int REG_ADDR_W  = 4;
  localparam int REG_DATA_W  = 32;

  localparam logic [3:0] REG_STATUS     = 4'h0;
  localparam logic [3:0] REG_THROTTLE   = 4'h1;
  localparam logic [3:0] REG_POINTERS   = 4'h2;
  localparam logic [3:0] REG_RETIRED    = 4'h3;
  localparam logic [3:0] REG_FLUSHES    = 4'h4;
  localparam logic [3:0] REG_FAULT_INFO = 4'h5;
  localparam logic [3:0] REG_FAULT_LO   = 4'h6;
  localparam logic [3:0] REG_FAULT_HI   = 4'h7;

  // ==========================================================================
  // Scan
  // ==========================================================================

  localparam int SLICE_CHAINS = 2;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int TOP_REG_CHAINS = 1;
  localparam int SCAN_CHAINS = SLOTS * SLICE_CHAINS + TOP_CORE_CHAINS + TOP_REG_CHAINS;

  // ==========================================================================
  // Slice
  // ==========================================================================

  localparam int WINDOW_ENTRIES = 3;
  localparam int DRAIN_ENTRIES  = 4;
  localparam int CODE_W         = 8;

  // ==========================================================================
  // Flush and reset timing, in core_clk cycles
  // ==========================================================================

  localparam int FLUSH_HOLD  = 7;

endpackage
