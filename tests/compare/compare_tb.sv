// ----------------------------------------------------------------------------
// compare_tb.sv
// Current top against a reference top, port by port
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module compare_tb;

  import rob_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES  = 8;
  localparam int REG_TIMEOUT       = 400;

  // Completions of flushed micro-ops may be presented up to four cycles
  // after flush_valid is at the port.
  localparam int FLUSH_LATE_CYCLES = 4;

  real  period_ns     = 0.952;
  real  reg_period_ns = 5.0;
  logic clk           = 1'b0;
  logic reg_clk       = 1'b0;
  logic rst_n         = 1'b0;
  logic reg_rst_n     = 1'b0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int start_seed;
    start_seed = 1;
    void'($value$plusargs("seed=%d", start_seed));
    #(0.25 + 0.37 * real'(start_seed % 13));
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Both tops
  // ==========================================================================

  logic                          alloc_valid = 1'b0;
  logic [ALLOC_W-1:0]            alloc_data  = '0;
  logic [CMP_PORTS-1:0]          cmp_valid   = '0;
  logic [CMP_PORTS*CMP_W-1:0]    cmp_data    = '0;
  logic [LSF_PORTS*RECORD_W-1:0] lsf_record  = '0;
  logic                          reg_req     = 1'b0;
  logic                          reg_write   = 1'b0;
  logic [REG_ADDR_W-1:0]         reg_addr    = '0;
  logic [REG_DATA_W-1:0]         reg_wdata   = '0;

  typedef struct packed {
    logic                   alloc_ready;
    logic [IDX_W-1:0]       alloc_id;
    logic [SLOTS-1:0]       commit_mask;
    logic [CKPT_W-1:0]      commit_checkpoint;
    logic [SLOTS*MAP_W-1:0] commit_mapping;
    logic                   flush_valid;
    logic [REDIRECT_W-1:0]  flush_redirect;
    logic                   reg_ack;
    logic [REG_DATA_W-1:0]  reg_rdata;
    logic [SCAN_CHAINS-1:0] scan_out;
  } outputs_t;

  outputs_t current;
  outputs_t reference;

  rob u_rob (
    .clk               (clk),
    .rst_n             (rst_n),
    .alloc_valid       (alloc_valid),
    .alloc_data        (alloc_data),
    .alloc_ready       (current.alloc_ready),
    .alloc_id          (current.alloc_id),
    .cmp_valid         (cmp_valid),
    .cmp_data          (cmp_data),
    .lsf_record        (lsf_record),
    .commit_mask       (current.commit_mask),
    .commit_checkpoint (current.commit_checkpoint),
    .commit_mapping    (current.commit_mapping),
    .flush_valid       (current.flush_valid),
    .flush_redirect    (current.flush_redirect),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (current.reg_ack),
    .reg_rdata         (current.reg_rdata),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (current.scan_out)
  );

  rob_ref u_ref (
    .clk               (clk),
    .rst_n             (rst_n),
    .alloc_valid       (alloc_valid),
    .alloc_data        (alloc_data),
    .alloc_ready       (reference.alloc_ready),
    .alloc_id          (reference.alloc_id),
    .cmp_valid         (cmp_valid),
    .cmp_data          (cmp_data),
    .lsf_record        (lsf_record),
    .commit_mask       (reference.commit_mask),
    .commit_checkpoint (reference.commit_checkpoint),
    .commit_mapping    (reference.commit_mapping),
    .flush_valid       (reference.flush_valid),
    .flush_redirect    (reference.flush_redirect),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reference.reg_ack),
    .reg_rdata         (reference.reg_rdata),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (reference.scan_out)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  string reference_name      = "unnamed";
  int    seed                = 1;
  int    cycles              = 20000;
  int    alloc_percent       = 80;
  int    zero_live_percent   = 5;
  int    partial_live_percent = 25;
  int    lsu_fault_permille  = 15;
  int    exec_fault_permille = 5;
  int    refetch_permille    = 5;
  int    long_percent        = 10;
  int    long_max            = 120;
  int    repeat_percent      = 3;
  int    burst_percent       = 0;
  bit    burst_youngest      = 1'b0;
  int    throttle_percent    = 10;
  int    reset_ppm           = 0;

  initial begin
    void'($value$plusargs("reference=%s", reference_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("alloc_percent=%d", alloc_percent));
    void'($value$plusargs("zero_live_percent=%d", zero_live_percent));
    void'($value$plusargs("partial_live_percent=%d", partial_live_percent));
    void'($value$plusargs("lsu_fault_permille=%d", lsu_fault_permille));
    void'($value$plusargs("exec_fault_permille=%d", exec_fault_permille));
    void'($value$plusargs("refetch_permille=%d", refetch_permille));
    void'($value$plusargs("long_percent=%d", long_percent));
    void'($value$plusargs("long_max=%d", long_max));
    void'($value$plusargs("repeat_percent=%d", repeat_percent));
    void'($value$plusargs("burst_percent=%d", burst_percent));
    void'($value$plusargs("burst_youngest=%d", burst_youngest));
    void'($value$plusargs("throttle_percent=%d", throttle_percent));
    void'($value$plusargs("reset_ppm=%d", reset_ppm));
  end

  function automatic int pick(int low, int high);
    return low + int'($urandom() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  // ==========================================================================
  // Ending the run
  // ==========================================================================

  int  cycle          = 0;
  bit  comparing      = 1'b0;
  int  unknown_cycles = 0;

  task automatic finish_run(string failure);
    print_cases();
    if (failure != "") begin
      $display("%s", failure);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Port and fault register compare
  // ==========================================================================

  // Fault registers of the register port, compared in every cycle because
  // a later split overwrites them before a read can reach them.
  logic [REG_DATA_W-1:0] fault_info_current;
  logic [REG_DATA_W-1:0] fault_info_reference;
  logic [ADDR_W-1:0]     fault_address_current;
  logic [ADDR_W-1:0]     fault_address_reference;

  assign fault_info_current = {u_rob.u_regport.fault_seen, 8'h00, u_rob.u_regport.fault_group_q, 1'b0,
                               u_rob.u_regport.fault_slot_q, 2'b00, u_rob.u_regport.fault_cause_q};
  assign fault_info_reference = {u_ref.u_regport.fault_seen, 8'h00, u_ref.u_regport.fault_group_q, 1'b0,
                                 u_ref.u_regport.fault_slot_q, 2'b00, u_ref.u_regport.fault_cause_q};
  assign fault_address_current   = u_rob.u_regport.fault_address_q;
  assign fault_address_reference = u_ref.u_regport.fault_address_q;

  function automatic string difference(string port, logic [511:0] a, logic [511:0] b);
    return $sformatf("MISMATCH cycle %0d port %s: current %0h reference %0h", cycle, port, a, b);
  endfunction

  function automatic string compare_outputs();
    if (current.alloc_ready !== reference.alloc_ready)
      return difference("alloc_ready", current.alloc_ready, reference.alloc_ready);
    if (current.alloc_id !== reference.alloc_id)
      return difference("alloc_id", current.alloc_id, reference.alloc_id);
    if (current.commit_mask !== reference.commit_mask)
      return difference("commit_mask", current.commit_mask, reference.commit_mask);
    if (current.commit_checkpoint !== reference.commit_checkpoint)
      return difference("commit_checkpoint", current.commit_checkpoint, reference.commit_checkpoint);
    if (current.commit_mapping !== reference.commit_mapping)
      return difference("commit_mapping", current.commit_mapping, reference.commit_mapping);
    if (current.flush_valid !== reference.flush_valid)
      return difference("flush_valid", current.flush_valid, reference.flush_valid);
    if (current.flush_redirect !== reference.flush_redirect)
      return difference("flush_redirect", current.flush_redirect, reference.flush_redirect);
    if (current.reg_ack !== reference.reg_ack)
      return difference("reg_ack", current.reg_ack, reference.reg_ack);
    if (current.reg_rdata !== reference.reg_rdata)
      return difference("reg_rdata", current.reg_rdata, reference.reg_rdata);
    if (current.scan_out !== reference.scan_out)
      return difference("scan_out", current.scan_out, reference.scan_out);
    if (fault_info_current !== fault_info_reference)
      return difference("FAULT_INFO", fault_info_current, fault_info_reference);
    if (fault_address_current[31:0] !== fault_address_reference[31:0])
      return difference("FAULT_LO", fault_address_current[31:0], fault_address_reference[31:0]);
    if (fault_address_current[ADDR_W-1:32] !== fault_address_reference[ADDR_W-1:32])
      return difference("FAULT_HI", fault_address_current[ADDR_W-1:32], fault_address_reference[ADDR_W-1:32]);
    return "";
  endfunction

  // An unknown value in both tops passes the compare, so the control
  // outputs are also checked for unknowns.
  function automatic bit control_unknown();
    return $isunknown({current.alloc_ready, current.alloc_id, current.commit_mask, current.flush_valid,
                       current.reg_ack});
  endfunction

  // ==========================================================================
  // Register port requester
  // ==========================================================================

  int reg_reads [8];
  int reg_unlisted_reads = 0;
  int throttle_writes    = 0;
  int reg_cut_by_reset   = 0;

  task automatic reg_step();
    @(posedge reg_clk);
    #(reg_period_ns / 4.0);
  endtask

  task automatic reg_noise();
    reg_write = 1'($urandom());
    reg_addr  = REG_ADDR_W'($urandom());
    reg_wdata = $urandom();
  endtask

  // One four-phase transfer. A reg_clk reset ends it, as it resets the
  // requester too.
  task automatic reg_transfer(bit write, logic [REG_ADDR_W-1:0] address, logic [REG_DATA_W-1:0] data);
    int waited;

    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    while (current.reg_ack !== 1'b1 && reg_rst_n === 1'b1) begin
      reg_step();
      waited++;
      if (waited >= REG_TIMEOUT && rst_n === 1'b1)
        finish_run($sformatf("REGISTER PORT cycle %0d: no reg_ack within %0d reg_clk cycles", cycle, REG_TIMEOUT));
    end

    if (reg_rst_n !== 1'b1) begin
      reg_req = 1'b0;
      reg_cut_by_reset++;
      return;
    end
    reg_step();
    reg_req = 1'b0;
    reg_noise();

    waited = 0;
    while (current.reg_ack !== 1'b0 && reg_rst_n === 1'b1) begin
      reg_step();
      waited++;
      if (waited >= REG_TIMEOUT && rst_n === 1'b1)
        finish_run($sformatf("REGISTER PORT cycle %0d: reg_ack stays high", cycle));
    end
  endtask

  // Each process has its own random generator, so the requester takes
  // the run's seed as well.
  initial begin
    int reg_seed;
    reg_seed = 1;
    void'($value$plusargs("seed=%d", reg_seed));
    void'($urandom(reg_seed + 7919));

    forever begin
      int choice;

      reg_step();
      if (reg_rst_n !== 1'b1 || reg_req) begin
        reg_req = 1'b0;
        reg_noise();
        continue;
      end
      reg_noise();
      repeat (pick(0, 3)) begin
        reg_step();
        reg_noise();
      end
      if (reg_rst_n !== 1'b1)
        continue;

      choice = pick(0, 99);
      if (choice < throttle_percent) begin
        throttle_writes++;
        reg_transfer(1'b1, REG_THROTTLE, {8'($urandom()), 16'h0000, 8'(chance(75) ? 0 : (chance(90) ? pick(1, 4) : pick(5, 17)))});
      end else if (choice < throttle_percent + 3) begin
        reg_unlisted_reads++;
        reg_transfer(1'b0, REG_ADDR_W'(pick(8, 15)), $urandom());
      end else begin
        int address;
        address = chance(60) ? pick(REG_FAULT_INFO, REG_FAULT_HI) : pick(REG_STATUS, REG_FLUSHES);
        reg_reads[address]++;
        reg_transfer(1'b0, REG_ADDR_W'(address), $urandom());
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  int core_resets      = 0;
  int reg_resets       = 0;
  int both_resets      = 0;
  int core_reset_left  = 0;

  task automatic reg_reset(int length);
    reg_step();
    reg_rst_n = 1'b0;
    repeat (length) reg_step();
    reg_rst_n = 1'b1;
  endtask

  initial begin
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES + 4) reg_step();
    reg_rst_n = 1'b1;
  end

  // ==========================================================================
  // Completion plan
  // ==========================================================================

  typedef enum int {PLAIN, EXEC_FAULT, LSU_FAULT, REFETCH} outcome_t;

  typedef struct {
    int                due;
    int                accepted;
    int                last_cycle;
    int                group;
    int                slot;
    outcome_t          outcome;
    bit [5:0]          cause;
    bit [RECORD_W-1:0] record;
  } completion_t;

  completion_t pending [$];
  int          accepted_groups  = 0;
  int          commits          = 0;
  int          flushes          = 0;
  int          lsu_flushes      = 0;
  int          completions_sent = 0;
  int          late_flushed     = 0;
  int          burst_left       = 0;
  int          burst_slot       = 0;

  function automatic outcome_t draw_outcome();
    int draw;
    draw = pick(0, 999);
    if (draw < lsu_fault_permille)
      return LSU_FAULT;
    if (draw < lsu_fault_permille + exec_fault_permille)
      return EXEC_FAULT;
    if (draw < lsu_fault_permille + exec_fault_permille + refetch_permille)
      return REFETCH;
    return PLAIN;
  endfunction

  function automatic void plan_group(int group, logic [SLOTS-1:0] live);
    for (int s = 0; s < SLOTS; s++) begin
      completion_t c;
      if (!live[s])
        continue;
      c.accepted   = cycle;
      c.last_cycle = -1;
      c.group      = group;
      c.slot       = s;
      c.outcome    = draw_outcome();
      c.cause      = 6'($urandom());
      c.record     = {$urandom(), $urandom()};
      c.due        = chance(long_percent) ? cycle + pick(9, long_max) : cycle + pick(2, 8);
      pending.push_back(c);

      // a repeat of a micro-op, possibly in the same cycle on another port
      if (chance(repeat_percent)) begin
        completion_t again;
        again         = c;
        again.due     = c.due + pick(0, 6);
        again.outcome = outcome_t'(pick(0, 3));
        again.record  = {$urandom(), $urandom()};
        pending.push_back(again);
      end
    end
  endfunction

  // Records on one slot, three a cycle, to fill its drain queue. The
  // youngest-first order fills the queue with young groups before the
  // oldest three fire, so that older records wait in the queue and in
  // the macro.
  function automatic void plan_burst();
    int candidates [$];
    int moved;

    if (burst_left == 0 && chance(burst_percent)) begin
      burst_left = pick(2, 6);
      burst_slot = pick(0, SLOTS - 1);
    end
    if (burst_left == 0)
      return;
    burst_left--;

    foreach (pending[n])
      if (pending[n].slot == burst_slot && pending[n].due > cycle && pending[n].last_cycle < 0 &&
          cycle - pending[n].accepted >= 3)
        candidates.push_back(n);

    moved = 0;
    if (burst_youngest && burst_left > 0) begin
      for (int i = candidates.size() - 1; i >= 0 && moved < LSF_PORTS; i--, moved++) begin
        pending[candidates[i]].outcome = LSU_FAULT;
        pending[candidates[i]].due     = cycle;
      end
    end else begin
      for (int i = 0; i < candidates.size() && moved < LSF_PORTS; i++, moved++) begin
        pending[candidates[i]].outcome = LSU_FAULT;
        pending[candidates[i]].due     = cycle;
      end
    end
  endfunction

  // Due completions take free ports in plan order. Execution faults go to
  // ports 0 to 8 and load-store faults to ports 9 to 11.
  function automatic void drive_completions();
    bit          busy [CMP_PORTS];
    completion_t kept [$];

    cmp_valid = '0;
    foreach (pending[n]) begin
      completion_t c;
      bit          placed;
      c = pending[n];
      placed = 1'b0;
      if (c.last_cycle >= 0 && cycle > c.last_cycle)
        continue;
      if (c.due <= cycle) begin
        for (int tries = 0; tries < 8 && !placed; tries++) begin
          int port;
          case (c.outcome)
            LSU_FAULT:  port = pick(LSF_FIRST, CMP_PORTS - 1);
            EXEC_FAULT: port = pick(0, LSF_FIRST - 1);
            default:    port = pick(0, CMP_PORTS - 1);
          endcase
          if (!busy[port]) begin
            busy[port] = 1'b1;
            cmp_valid[port] = 1'b1;
            cmp_data[port*CMP_W +: CMP_W] = {c.cause, 1'(c.outcome == REFETCH),
                                              1'(c.outcome == EXEC_FAULT || c.outcome == LSU_FAULT),
                                              SLOT_W'(c.slot), IDX_W'(c.group)};
            if (port >= LSF_FIRST)
              lsf_record[(port-LSF_FIRST)*RECORD_W +: RECORD_W] = c.record;
            placed = 1'b1;
            completions_sent++;
            if (c.last_cycle >= 0)
              late_flushed++;
          end
        end
      end
      if (!placed)
        kept.push_back(c);
    end
    pending = kept;

    // idle ports carry data that must be ignored
    for (int i = 0; i < CMP_PORTS; i++)
      if (!cmp_valid[i])
        cmp_data[i*CMP_W +: CMP_W] = CMP_W'($urandom());
    for (int j = 0; j < LSF_PORTS; j++)
      if (!cmp_valid[LSF_FIRST+j])
        lsf_record[j*RECORD_W +: RECORD_W] = {$urandom(), $urandom()};
  endfunction

  function automatic void drive_allocation();
    logic [SLOTS-1:0] live;

    for (int w = 0; w < ALLOC_W / 32; w++)
      alloc_data[w*32 +: 32] = $urandom();
    if (chance(zero_live_percent))
      live = '0;
    else if (chance(partial_live_percent))
      live = SLOTS'($urandom());
    else
      live = '1;
    alloc_data[SLOTS*PAYLOAD_W + LIVE_LSB +: SLOTS] = live;
    alloc_valid = chance(alloc_percent);

    // groups accepted as a core reset starts are cleared by it
    if (alloc_valid && current.alloc_ready === 1'b1 && core_reset_left == 0) begin
      accepted_groups++;
      plan_group(int'(current.alloc_id), live);
    end
  endfunction

  // ==========================================================================
  // Cases made
  // ==========================================================================

  `include "compare_cases.svh"

  // ==========================================================================
  // Main loop
  // ==========================================================================

  initial begin
    string failure;

    void'($urandom(seed));
    if (rob_pkg_ref::GROUPS != GROUPS)
      finish_run($sformatf("SETUP: GROUPS is %0d in the current RTL and %0d in the reference", GROUPS,
                           rob_pkg_ref::GROUPS));

    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES + 8) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    wait (current.alloc_ready === 1'b1);
    @(posedge clk);
    #(period_ns / 4.0);
    comparing = 1'b1;

    for (cycle = 0; cycle < cycles; cycle++) begin
      failure = compare_outputs();
      if (failure != "")
        finish_run(failure);
      if (control_unknown())
        unknown_cycles++;

      if (current.commit_mask != '0)
        commits++;

      // After a split the ROB is empty. Completions of flushed micro-ops
      // may still go out up to D+7 and are left out from then on.
      if (current.flush_valid === 1'b1) begin
        flushes++;
        if (current.flush_redirect[RD_CAUSE_LSB + CODE_W +: 2] == KIND_LSF)
          lsu_flushes++;
        foreach (pending[n])
          if (pending[n].last_cycle < 0)
            pending[n].last_cycle = cycle + FLUSH_LATE_CYCLES;
        burst_left = 0;
      end

      // resets in mid-traffic
      if (core_reset_left == 0 && reset_ppm > 0 && pick(0, 999999) < reset_ppm) begin
        int kind;
        kind = pick(0, 2);
        if (kind != 1) begin
          core_reset_left = CORE_RESET_CYCLES + pick(0, 8);
          rst_n = 1'b0;
          note_core_reset();
          pending.delete();
          burst_left = 0;
        end
        if (kind != 0)
          fork
            reg_reset(REG_RESET_CYCLES + pick(0, 4));
          join_none
        case (kind)
          0: core_resets++;
          1: reg_resets++;
          2: both_resets++;
        endcase
      end
      if (core_reset_left > 0) begin
        core_reset_left--;
        if (core_reset_left == 0)
          rst_n = 1'b1;
      end

      drive_allocation();
      plan_burst();
      drive_completions();

      @(posedge clk);
      #(period_ns / 4.0);
    end

    if (unknown_cycles != 0)
      finish_run($sformatf("UNKNOWN: control outputs unknown in %0d cycles", unknown_cycles));
    if (macro_unread_total() != 0)
      finish_run($sformatf("WINDOW: %0d records taken from the fault macro without a read", macro_unread_total()));
    finish_run("");
  end

endmodule
