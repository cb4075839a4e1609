// ----------------------------------------------------------------------------
// rob_regport.sv
// Register port, its crossing and the status registers
// ----------------------------------------------------------------------------

module rob_regport
  import rob_pkg::*;
(
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [REG_DATA_W-1:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,

  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [IDX_W-1:0]      head,
  input  logic                  head_phase,
  input  logic [IDX_W-1:0]      tail,
  input  logic                  tail_phase,
  input  logic [7:0]            occupancy,
  input  logic                  empty,
  input  logic                  full,

  input  logic                  retire_valid,
  input  logic                  split_valid,

  input  logic                  fault_load,
  input  logic [CAUSE_W-1:0]    fault_cause,
  input  logic [SLOT_W-1:0]     fault_slot,
  input  logic [IDX_W-1:0]      fault_group,
  input  logic [ADDR_W-1:0]     fault_address,

  output logic [7:0]            throttle_next
);

  logic                  request_q;
  logic                  write_q;
  logic [REG_ADDR_W-1:0] address_q;
  logic [7:0]            wdata_q;
  logic                  ack_seen;
  logic                  core_up;
  logic                  pending;
  logic                  answered;
  logic                  start;
  logic                  finish;
  logic                  answered_next;
  logic                  rdata_clk;

  logic [7:0]            throttle;
  logic                  request_seen;
  logic                  core_ack;
  logic                  perform;
  logic [REG_DATA_W-1:0] read_value;
  logic [REG_DATA_W-1:0] core_rdata;
  logic [31:0]           retired_count;
  logic [31:0]           flush_count;
  logic                  fault_clk;
  logic                  fault_seen;
  logic [CAUSE_W-1:0]    fault_cause_q;
  logic [SLOT_W-1:0]     fault_slot_q;
  logic [IDX_W-1:0]      fault_group_q;
  logic [ADDR_W-1:0]     fault_address_q;

  // ==========================================================================
  // reg_clk input registers
  // ==========================================================================

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_q   <= reg_write;
    address_q <= reg_addr;
    wdata_q   <= reg_wdata[7:0];
  end

  // ==========================================================================
  // reg_clk side of the handshake
  // ==========================================================================

  rob_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  rob_sync u_up_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (rst_n),
    .q     (core_up)
  );

  // The request to the core side is a flag of its own. It falls once the
  // core acknowledges, so that a request already answered is not performed
  // again after a core reset while reg_req is still held.
  assign start         = request_q & ~pending & ~answered & ~ack_seen;
  assign finish        = pending & ack_seen & core_up;
  assign answered_next = finish | (answered & request_q);

  // reg_ack keeps its own state instead of following answered. A core reset
  // drops it while answered still holds the access, and it must not rise
  // again for that access when the core domain is released.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      pending  <= 1'b0;
      answered <= 1'b0;
      reg_ack  <= 1'b0;
    end else begin
      pending  <= start | (pending & ~finish);
      answered <= answered_next;
      reg_ack  <= (finish | (reg_ack & request_q)) & core_up;
    end
  end

  rob_clock_gate u_rdata_gate (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_rdata;
    end
  end

  // ==========================================================================
  // core_clk side of the handshake
  // ==========================================================================

  rob_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pending),
    .q     (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= request_seen;
    end
  end

  // The request fields are held by the reg_clk side while pending is high,
  // so they are read here as data.
  assign perform = request_seen & ~core_ack;

  // ==========================================================================
  // Throttle
  // ==========================================================================

  assign throttle_next = (perform & write_q & (address_q == REG_THROTTLE)) ? wdata_q : throttle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      throttle <= '0;
    end else begin
      throttle <= throttle_next;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_count <= '0;
      flush_count   <= '0;
    end else begin
      if (retire_valid) begin
        retired_count <= retired_count + 1'b1;
      end
      if (split_valid) begin
        flush_count <= flush_count + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Fault registers
  // ==========================================================================

  rob_clock_gate u_fault_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (fault_load),
    .scan_en   (scan_en),
    .gated_clk (fault_clk)
  );

  always_ff @(posedge fault_clk) begin
    if (!rst_n) begin
      fault_seen      <= 1'b0;
      fault_cause_q   <= '0;
      fault_slot_q    <= '0;
      fault_group_q   <= '0;
      fault_address_q <= '0;
    end else begin
      fault_seen      <= 1'b1;
      fault_cause_q   <= fault_cause;
      fault_slot_q    <= fault_slot;
      fault_group_q   <= fault_group;
      fault_address_q <= fault_address;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (address_q)
      REG_STATUS:     read_value = {8'h00, 8'(GROUPS), 6'h00, full, empty, occupancy};
      REG_THROTTLE:   read_value = {24'h000000, throttle};
      REG_POINTERS:   read_value = {16'h0000, tail_phase, tail, head_phase, head};
      REG_RETIRED:    read_value = retired_count;
      REG_FLUSHES:    read_value = flush_count;
      REG_FAULT_INFO: read_value = {fault_seen, 8'h00, fault_group_q, 1'b0, fault_slot_q, 2'b00, fault_cause_q};
      REG_FAULT_LO:   read_value = fault_address_q[31:0];
      REG_FAULT_HI:   read_value = {8'h00, fault_address_q[ADDR_W-1:32]};
      default:        read_value = '0;
    endcase
  end

  // This register keeps its value through a core reset, because an access
  // answered just before the reset may still be collected by the reg_clk
  // side. It therefore has no reset and no clock gate.
  always_ff @(posedge clk) begin
    if (perform) begin
      core_rdata <= read_value;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks wait for a reset of at least four reg_clk cycles, because from a
  // random start state the reset pipeline can pass short pulses while the
  // state behind it is still unrelated. These registers drive only the
  // assertions, so synthesis removes them.
  logic [3:0] reset_cycles = '0;
  logic       reset_seen   = 1'b0;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reset_cycles != 4'd15) begin
        reset_cycles <= reset_cycles + 4'd1;
      end
      if (reset_cycles >= 4'd3) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_cycles <= '0;
    end
  end

  assert property (@(posedge reg_clk) disable iff (reg_rst_n !== 1'b1 || !reset_seen) ~reg_ack | answered);
  assert property (@(posedge reg_clk) disable iff (reg_rst_n !== 1'b1 || !reset_seen) ~(pending & answered));

endmodule
