// ----------------------------------------------------------------------------
// rob_tb.sv
// Self-checking top-level testbench of the reorder buffer
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package rob_tb_pkg;

  import rob_pkg::*;

  typedef enum int {DONE_PLAIN, DONE_EXEC, DONE_LSU, DONE_REFETCH, DONE_BOTH} outcome_t;

  // port choice of a completion without a fixed port
  localparam int ANY_PORT  = -1;
  localparam int EXEC_PORT = -2;
  localparam int LSU_PORT  = -3;

  class group_c;
    int               serial;
    int               index;
    int               accept_cycle;
    bit [ALLOC_W-1:0] data;
    bit [SLOTS-1:0]   live;
    bit               manual;
    bit               self_complete;
    int               first_cycle [SLOTS];
    bit [SLOTS-1:0]   first_stop;
    int               pending;
    int               last_first;
    bit               flushed;
    bit               finished;

    function new(int serial, bit [ALLOC_W-1:0] data, bit [SLOTS-1:0] live);
      this.serial   = serial;
      this.data     = data;
      this.live     = live;
      index         = -1;
      accept_cycle  = -1;
      manual        = 0;
      self_complete = 0;
      first_stop    = '0;
      pending       = 0;
      last_first    = -1000;
      flushed       = 0;
      finished      = 0;
      foreach (first_cycle[s])
        first_cycle[s] = -1;
    endfunction
  endclass

  typedef struct {
    int                due;
    int                serial;
    int                index;
    int                slot;
    int                port;
    bit                fault;
    bit                refetch;
    bit [5:0]          cause;
    bit [RECORD_W-1:0] record;
    bit                original;
    bit                forced;
  } completion_t;

  typedef struct {
    bit auto_alloc;
    int alloc_pct;
    int zero_live_pct;
    int partial_live_pct;
    bit auto_complete;
    bit paired;
    int latency_min;
    int latency_max;
    int long_pct;
    int long_latency;
    int exec_pct;
    int lsu_pct;
    int refetch_pct;
    int both_pct;
    int multi_pct;
    int repeat_pct;
    int stray_pct;
    int noise_pct;
  } knobs_t;

  typedef struct {
    bit                  write;
    bit [REG_ADDR_W-1:0] addr;
    bit [REG_DATA_W-1:0] wdata;
    int                  reg_reset_phase;
    int                  core_reset_phase;
  } reg_op_t;

  typedef struct {
    bit [REG_ADDR_W-1:0] addr;
    bit [REG_DATA_W-1:0] value;
    int                  lo;
    int                  hi;
  } read_check_t;

endpackage

module rob_tb;

  import rob_pkg::*;
  import rob_model_pkg::*;
  import rob_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES  = 8;
  localparam int REG_TIMEOUT       = 60;
  localparam int ERROR_LIMIT       = 40;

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

  // The register clock starts at a phase taken from the seed, so that the
  // runs see different alignments of the two clocks.
  initial begin
    int  start_seed;
    real offset_ns;
    start_seed = 1;
    void'($value$plusargs("seed=%d", start_seed));
    offset_ns = 0.25 + 0.37 * real'(start_seed % 13);
    #(offset_ns);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                          alloc_valid = 1'b0;
  logic [ALLOC_W-1:0]            alloc_data  = '0;
  wire                           alloc_ready;
  wire  [IDX_W-1:0]              alloc_id;
  logic [CMP_PORTS-1:0]          cmp_valid   = '0;
  logic [CMP_PORTS*CMP_W-1:0]    cmp_data    = '0;
  logic [LSF_PORTS*RECORD_W-1:0] lsf_record  = '0;
  wire  [SLOTS-1:0]              commit_mask;
  wire  [CKPT_W-1:0]             commit_checkpoint;
  wire  [SLOTS*MAP_W-1:0]        commit_mapping;
  wire                           flush_valid;
  wire  [REDIRECT_W-1:0]         flush_redirect;
  logic                          reg_req     = 1'b0;
  logic                          reg_write   = 1'b0;
  logic [REG_ADDR_W-1:0]         reg_addr    = '0;
  logic [REG_DATA_W-1:0]         reg_wdata   = '0;
  wire                           reg_ack;
  wire  [REG_DATA_W-1:0]         reg_rdata;
  logic                          scan_en     = 1'b0;
  logic [SCAN_CHAINS-1:0]        scan_in     = '0;
  wire  [SCAN_CHAINS-1:0]        scan_out;

  rob dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .alloc_valid       (alloc_valid),
    .alloc_data        (alloc_data),
    .alloc_ready       (alloc_ready),
    .alloc_id          (alloc_id),
    .cmp_valid         (cmp_valid),
    .cmp_data          (cmp_data),
    .lsf_record        (lsf_record),
    .commit_mask       (commit_mask),
    .commit_checkpoint (commit_checkpoint),
    .commit_mapping    (commit_mapping),
    .flush_valid       (flush_valid),
    .flush_redirect    (flush_redirect),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef enum int {CORE_RUN, CORE_HOLD, CORE_NOISE} core_mode_t;
  typedef enum int {REG_IDLE, REG_WAIT, REG_HOLD, REG_DROP} reg_state_t;

  rob_model    model;
  int          cycle       = 0;
  int          errors      = 0;
  int          limit_cycle = 60000;
  string       test_name   = "";
  int          seed        = 1;
  knobs_t      knobs;
  group_c      groups[$];
  group_c      offer_q[$];
  group_c      open_q[$];
  completion_t schedule[$];
  int          last_accept = -1000;
  bit          finishing   = 0;
  int          trace_from  = -1;
  int          trace_to    = -1;

  // core reset sequencing
  core_mode_t  core_mode       = CORE_HOLD;
  int          core_reset_left = 40;
  bit          core_reset_kick = 0;
  int          core_fall       = 0;
  int          core_rise       = -1;
  bit          core_released   = 0;
  bit          ever_released   = 0;
  int          releases        = 0;
  bit          read_after_reset = 1;
  realtime     fall_edge        = 0.0;
  realtime     release_edge     = 0.0;
  realtime     release_span     = 0.0;

  // events at the commit port
  int          last_event     = -1000;
  bit          gap_set        = 0;
  int          window_lo      = -1;
  int          window_hi      = -1;
  int          window_retired = 0;
  int          ctc_worst      = -1;
  int          ctc_samples    = 0;
  int          f2r_worst      = -1;
  int          f2r_samples    = 0;
  int          commit_events  = 0;
  int          flush_events   = 0;

  // register requester
  reg_state_t  reg_state        = REG_IDLE;
  reg_op_t     reg_queue[$];
  reg_op_t     reg_op;
  read_check_t read_checks[$];
  int          reg_phase        = 0;
  int          reg_lo           = 0;
  int          reg_reset_left   = 10;
  bit          reg_reset_kick   = 0;
  int          reg_reset_cycles = 0;
  int          core_watch       = 0;
  bit          reg_req_in_reset = 0;
  bit [31:0]   reg_last_rdata   = '0;
  int          reg_last_length  = 0;
  int          reg_transfers    = 0;
  int          reg_aborted      = 0;

  // acknowledge held across a core reset
  bit          hold_next        = 0;
  int          hold_drop        = 0;
  bit          hold_by_reset    = 0;
  bit          hold_follow      = 0;
  bit          hold_armed       = 0;
  bit          hold_ended       = 0;
  realtime     hold_drop_edge   = 0.0;

  // register port monitor
  realtime     reg_edge         = 0.0;
  bit          watch_ack        = 0;
  int          request_edges    = 0;
  int          request_acks     = 0;
  bit          request_write    = 0;
  bit          ack_dropped      = 0;
  bit [31:0]   watch_rdata      = '0;

  // ==========================================================================
  // Utilities
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR bench, cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic int pick(int lo, int hi);
    return (hi <= lo) ? lo : lo + int'($urandom_range(hi - lo, 0));
  endfunction

  function automatic bit [ALLOC_W-1:0] random_alloc();
    bit [ALLOC_W-1:0] value;
    for (int i = 0; i < ALLOC_W / 32; i++)
      value[i*32 +: 32] = $urandom();
    return value;
  endfunction

  function automatic bit [CMP_PORTS*CMP_W-1:0] random_cmp();
    bit [255:0] value;
    for (int i = 0; i < 8; i++)
      value[i*32 +: 32] = $urandom();
    return value[CMP_PORTS*CMP_W-1:0];
  endfunction

  function automatic bit [LSF_PORTS*RECORD_W-1:0] random_lsf();
    bit [LSF_PORTS*RECORD_W-1:0] value;
    for (int i = 0; i < LSF_PORTS * 2; i++)
      value[i*32 +: 32] = $urandom();
    return value;
  endfunction

  function automatic knobs_t quiet_knobs();
    knobs_t k;
    k = '{default: 0};
    k.alloc_pct    = 100;
    k.latency_min  = 1;
    k.latency_max  = 4;
    k.long_latency = 40;
    return k;
  endfunction

  function automatic knobs_t traffic_knobs();
    knobs_t k;
    k = quiet_knobs();
    k.auto_alloc       = 1;
    k.auto_complete    = 1;
    k.alloc_pct        = 80;
    k.partial_live_pct = 30;
    k.latency_max      = 8;
    k.long_pct         = 2;
    k.exec_pct         = 1;
    k.lsu_pct          = 1;
    k.refetch_pct      = 1;
    return k;
  endfunction

  // ==========================================================================
  // Groups
  // ==========================================================================

  function automatic group_c new_group(bit [SLOTS-1:0] live);
    bit [ALLOC_W-1:0] data;
    group_c           g;
    data = random_alloc();
    data[HEADER_LSB + LIVE_LSB +: SLOTS] = live;
    g = new(groups.size(), data, live);
    groups.push_back(g);
    return g;
  endfunction

  function automatic bit [SLOTS-1:0] auto_live();
    if (chance(knobs.zero_live_pct))
      return '0;
    if (chance(knobs.partial_live_pct))
      return SLOTS'($urandom_range(255, 1));
    return '1;
  endfunction

  function automatic void offer(group_c g);
    offer_q.push_back(g);
  endfunction

  // ==========================================================================
  // Commit port, checked against the stimulus
  // ==========================================================================

  function automatic bit same_commit(group_c g, port_out_t seen);
    for (int s = 0; s < SLOTS; s++)
      if (seen.commit_mask[s] && seen.commit_mapping[s*MAP_W +: MAP_W] != slot_mapping(g.data, s))
        return 0;
    return seen.commit_mask == '0 || seen.commit_checkpoint == group_checkpoint(g.data);
  endfunction

  function automatic void observe(port_out_t seen);
    group_c         g;
    bit             silent_before;
    int             stop_slot;
    int             waiting_slot;
    int             last;
    int             start;
    bit [SLOTS-1:0] expected;
    bit [PC_W-1:0]  pc;

    if (core_mode == CORE_NOISE || !ever_released)
      return;
    if (seen.commit_mask == '0 && !seen.flush_valid)
      return;

    silent_before = 0;
    while (open_q.size() > 0 && open_q[0].live == '0) begin
      open_q[0].finished = 1;
      void'(open_q.pop_front());
      silent_before = 1;
    end
    if (open_q.size() == 0) begin
      fail("commit or flush with no group outstanding");
      return;
    end
    g = open_q[0];

    if (seen.commit_mask != '0 && !same_commit(g, seen))
      foreach (groups[i])
        if (groups[i].flushed && groups[i].live != '0 && same_commit(groups[i], seen)) begin
          fail($sformatf("commit carries the mappings of flushed group %0d (index %0d)",
                         groups[i].serial, groups[i].index));
          break;
        end

    stop_slot    = -1;
    waiting_slot = -1;
    for (int s = 0; s < SLOTS; s++) begin
      if (!g.live[s])
        continue;
      if (g.first_cycle[s] < 0) begin
        waiting_slot = s;
        break;
      end
      if (g.first_stop[s]) begin
        stop_slot = s;
        break;
      end
    end
    if (waiting_slot >= 0)
      fail($sformatf("group %0d (index %0d) retired before slot %0d completed", g.serial, g.index, waiting_slot));

    expected = g.live;
    if (seen.flush_valid) begin
      if (stop_slot < 0)
        fail($sformatf("flush for group %0d (index %0d), which has no stopping micro-op", g.serial, g.index));
      else begin
        expected = g.live & SLOTS'((1 << stop_slot) - 1);
        pc = group_pc_base(g.data) + PC_W'(slot_pc_offset(g.data, stop_slot));
        if (seen.flush_redirect[RD_PC_LSB +: PC_W] != pc)
          fail($sformatf("redirect pc %h, expected %h (group %0d, slot %0d)",
                         seen.flush_redirect[RD_PC_LSB +: PC_W], pc, g.serial, stop_slot));
        if (seen.flush_redirect[RD_CKPT_LSB +: CKPT_W] != group_checkpoint(g.data))
          fail($sformatf("redirect checkpoint of group %0d is wrong", g.serial));
      end
    end else if (stop_slot >= 0)
      fail($sformatf("group %0d (index %0d) committed whole with a stop in slot %0d", g.serial, g.index, stop_slot));

    if (seen.commit_mask != expected)
      fail($sformatf("commit_mask %h for group %0d (index %0d), expected %h",
                     seen.commit_mask, g.serial, g.index, expected));
    for (int s = 0; s < SLOTS; s++) begin
      if (!seen.commit_mask[s])
        continue;
      if (g.first_stop[s])
        fail($sformatf("faulting micro-op committed: group %0d slot %0d", g.serial, s));
      if (seen.commit_mapping[s*MAP_W +: MAP_W] != slot_mapping(g.data, s))
        fail($sformatf("commit of group %0d (index %0d) slot %0d carries mapping %h, allocated %h",
                       g.serial, g.index, s, seen.commit_mapping[s*MAP_W +: MAP_W], slot_mapping(g.data, s)));
    end
    if (seen.commit_mask != '0 && seen.commit_checkpoint != group_checkpoint(g.data))
      fail($sformatf("commit checkpoint of group %0d is wrong", g.serial));

    // latency figures, for groups that were the oldest
    last = g.accept_cycle;
    for (int s = 0; s < SLOTS; s++)
      if (g.live[s] && g.first_cycle[s] > last)
        last = g.first_cycle[s];
    if (!seen.flush_valid) begin
      commit_events++;
      if (cycle >= window_lo && cycle < window_hi)
        window_retired++;
      if (!silent_before && !gap_set && last_event <= last + 2) begin
        ctc_samples++;
        if (cycle - last > ctc_worst)
          ctc_worst = cycle - last;
      end
    end else if (stop_slot >= 0) begin
      flush_events++;
      start = g.first_cycle[stop_slot];
      for (int s = 0; s < stop_slot; s++)
        if (g.live[s] && g.first_cycle[s] > start)
          start = g.first_cycle[s];
      if (!silent_before && !gap_set && last_event <= start + 2) begin
        f2r_samples++;
        if (cycle - start > f2r_worst)
          f2r_worst = cycle - start;
      end
    end

    last_event = cycle;
    g.finished = 1;
    void'(open_q.pop_front());
    if (seen.flush_valid) begin
      foreach (open_q[i])
        open_q[i].flushed = 1;
      open_q.delete();
    end
  endfunction

  // ==========================================================================
  // Completions
  // ==========================================================================

  function automatic void add_completion(group_c g, int slot, int delay, outcome_t outcome,
                                         int port = ANY_PORT, bit original = 1, bit forced = 0);
    completion_t c;
    c.due      = cycle + delay;
    c.serial   = g.serial;
    c.index    = -1;
    c.slot     = slot;
    c.port     = port;
    c.fault    = outcome inside {DONE_EXEC, DONE_LSU, DONE_BOTH};
    c.refetch  = outcome inside {DONE_REFETCH, DONE_BOTH};
    c.cause    = 6'($urandom());
    c.record   = {$urandom(), $urandom()};
    c.original = original;
    c.forced   = forced;
    if (port == ANY_PORT && outcome == DONE_EXEC)
      c.port = EXEC_PORT;
    if (port == ANY_PORT && outcome == DONE_LSU)
      c.port = LSU_PORT;
    if (port == ANY_PORT && outcome == DONE_BOTH)
      c.port = chance(50) ? EXEC_PORT : LSU_PORT;
    if (g.accept_cycle >= 0 && c.due <= g.accept_cycle)
      c.due = g.accept_cycle + 1;
    if (original)
      g.pending++;
    schedule.push_back(c);
  endfunction

  function automatic void add_raw(int index, int slot, int delay, outcome_t outcome, int port = ANY_PORT);
    completion_t c;
    c.due      = cycle + delay;
    c.serial   = -1;
    c.index    = index;
    c.slot     = slot;
    c.port     = port;
    c.fault    = outcome inside {DONE_EXEC, DONE_LSU, DONE_BOTH};
    c.refetch  = outcome inside {DONE_REFETCH, DONE_BOTH};
    c.cause    = 6'($urandom());
    c.record   = {$urandom(), $urandom()};
    c.original = 0;
    c.forced   = 1;
    if (port == ANY_PORT && c.fault)
      c.port = (outcome == DONE_LSU) ? LSU_PORT : EXEC_PORT;
    schedule.push_back(c);
  endfunction

  function automatic outcome_t roll_outcome();
    int roll;
    roll = pick(0, 99);
    if (roll < knobs.exec_pct)
      return DONE_EXEC;
    roll -= knobs.exec_pct;
    if (roll < knobs.lsu_pct)
      return DONE_LSU;
    roll -= knobs.lsu_pct;
    if (roll < knobs.refetch_pct)
      return DONE_REFETCH;
    roll -= knobs.refetch_pct;
    if (roll < knobs.both_pct)
      return DONE_BOTH;
    return DONE_PLAIN;
  endfunction

  function automatic outcome_t any_outcome();
    return outcome_t'(pick(0, 4));
  endfunction

  // Several ports on one micro-op in one cycle, each port fixed
  function automatic void add_multi(group_c g, int slot, int delay);
    int ports[$];
    int port;
    int wanted;
    wanted = pick(2, 3);
    while (ports.size() < wanted) begin
      port = pick(0, CMP_PORTS - 1);
      foreach (ports[i])
        if (ports[i] == port)
          port = -1;
      if (port >= 0)
        ports.push_back(port);
    end
    foreach (ports[i])
      add_completion(g, slot, delay, chance(40) ? any_outcome() : DONE_PLAIN, ports[i]);
  endfunction

  function automatic void plan_group(group_c g);
    int order[$];
    int position;
    int delay;

    for (int s = 0; s < SLOTS; s++)
      if (g.live[s])
        order.push_back(s);
    order.shuffle();

    for (int s = 0; s < SLOTS; s++) begin
      if (!g.live[s]) begin
        if (chance(knobs.stray_pct))
          add_completion(g, s, pick(1, 3), any_outcome(), ANY_PORT, 0);
        continue;
      end
      position = 0;
      foreach (order[i])
        if (order[i] == s)
          position = i;
      if (knobs.paired)
        delay = 1 + position / 2;
      else if (chance(knobs.long_pct))
        delay = knobs.long_latency;
      else
        delay = pick(knobs.latency_min, knobs.latency_max);
      if (chance(knobs.multi_pct))
        add_multi(g, s, delay);
      else
        add_completion(g, s, delay, roll_outcome());
      if (chance(knobs.repeat_pct))
        add_completion(g, s, delay + pick(1, 3), any_outcome(), ANY_PORT, 0);
    end
  endfunction

  function automatic void finish_group(group_c g, int delay_lo, int delay_hi, bit [SLOTS-1:0] skip = '0);
    for (int s = 0; s < SLOTS; s++)
      if (g.live[s] && !skip[s])
        add_completion(g, s, pick(delay_lo, delay_hi), DONE_PLAIN);
  endfunction

  // An index that is neither allocated nor about to be
  function automatic int free_index();
    int  index;
    bit  taken;
    for (int attempt = 0; attempt < 16; attempt++) begin
      index = pick(0, GROUPS - 1);
      taken = wrap(index - int'(alloc_id)) < 3;
      foreach (open_q[i])
        if (open_q[i].index == index)
          taken = 1;
      if (!taken)
        return index;
    end
    return -1;
  endfunction

  function automatic int choose_port(int kind, bit [CMP_PORTS-1:0] used);
    int lo;
    int hi;
    int start;
    int port;
    if (kind >= 0)
      return used[kind] ? -1 : kind;
    lo = (kind == LSU_PORT) ? LSF_FIRST : 0;
    hi = (kind == EXEC_PORT) ? LSF_FIRST - 1 : CMP_PORTS - 1;
    start = pick(lo, hi);
    for (int i = 0; i <= hi - lo; i++) begin
      port = lo + (start - lo + i) % (hi - lo + 1);
      if (!used[port])
        return port;
    end
    return -1;
  endfunction

  function automatic void note_completion(group_c g, int slot, bit stop);
    if (cycle < g.accept_cycle + 1 || !g.live[slot] || g.flushed || g.finished)
      return;
    if (g.first_cycle[slot] < 0) begin
      g.first_cycle[slot] = cycle;
      g.first_stop[slot]  = stop;
    end else if (g.first_cycle[slot] == cycle)
      g.first_stop[slot] = g.first_stop[slot] | stop;
  endfunction

  // Returns 0 when no port was free, so that the completion waits a cycle.
  function automatic bit try_send(completion_t c, ref bit [CMP_PORTS-1:0] used);
    group_c         g;
    int             index;
    int             port;
    bit [CMP_W-1:0] word;

    g = null;
    if (c.serial >= 0) begin
      g = groups[c.serial];
      if (!c.forced) begin
        if (g.flushed || g.finished) begin
          if (c.original)
            g.pending--;
          return 1;
        end
        // a repeat may not land on the next occupant of the index
        if (!c.original && !(g.pending > 0 || cycle <= g.last_first + 3))
          return 1;
      end
      index = g.index;
    end else begin
      index = (c.index >= 0) ? c.index : free_index();
      if (index < 0)
        return 1;
    end

    port = choose_port(c.port, used);
    if (port < 0)
      return 0;
    used[port] = 1;

    word = CMP_W'(random_cmp());
    word[CMP_GROUP_LSB +: IDX_W]      = IDX_W'(index);
    word[CMP_SLOT_LSB +: SLOT_W]      = SLOT_W'(c.slot);
    word[CMP_FAULT_BIT]               = c.fault;
    word[CMP_REFETCH_BIT]             = c.refetch;
    word[CMP_CAUSE_LSB +: CMP_CAUSE_W] = c.cause;
    cmp_valid[port]                   = 1'b1;
    cmp_data[port*CMP_W +: CMP_W]     = word;
    if (port >= LSF_FIRST)
      lsf_record[(port-LSF_FIRST)*RECORD_W +: RECORD_W] = c.record;

    if (g != null) begin
      if (c.original) begin
        g.pending--;
        g.last_first = cycle;
      end
      note_completion(g, c.slot, c.fault || c.refetch);
    end
    return 1;
  endfunction

  function automatic int port_pass(int port);
    if (port >= 0)
      return 0;
    if (port == LSU_PORT)
      return 1;
    if (port == EXEC_PORT)
      return 2;
    return 3;
  endfunction

  function automatic void send_completions();
    completion_t        due_now[$];
    completion_t        keep[$];
    bit [CMP_PORTS-1:0] used;

    if (chance(knobs.noise_pct))
      add_raw(-1, pick(0, SLOTS - 1), 0, any_outcome());

    foreach (schedule[i])
      if (schedule[i].due <= cycle)
        due_now.push_back(schedule[i]);
      else
        keep.push_back(schedule[i]);

    used = '0;
    for (int pass = 0; pass < 4; pass++)
      foreach (due_now[i])
        if (port_pass(due_now[i].port) == pass)
          if (!try_send(due_now[i], used))
            keep.push_back(due_now[i]);
    schedule = keep;
  endfunction

  // Completions while the core domain is in reset, all to be ignored
  function automatic void send_reset_noise();
    bit [CMP_PORTS-1:0] used;
    completion_t        c;
    used = '0;
    for (int i = 0; i < 3; i++) begin
      c = '{due: cycle, serial: -1, index: pick(0, 3), slot: pick(0, SLOTS - 1), port: ANY_PORT,
            fault: chance(50), refetch: chance(30), cause: 6'($urandom()),
            record: {$urandom(), $urandom()}, original: 0, forced: 1};
      void'(try_send(c, used));
    end
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  function automatic port_out_t sample();
    port_out_t seen;
    seen.alloc_ready       = alloc_ready;
    seen.alloc_id          = alloc_id;
    seen.commit_mask       = commit_mask;
    seen.commit_checkpoint = commit_checkpoint;
    seen.commit_mapping    = commit_mapping;
    seen.flush_valid       = flush_valid;
    seen.flush_redirect    = flush_redirect;
    return seen;
  endfunction

  function automatic void check_known();
    if (!ever_released || core_mode != CORE_RUN)
      return;
    if ($isunknown({alloc_ready, alloc_id, commit_mask, flush_valid}))
      fail("a control output is unknown");
    else if (flush_valid && $isunknown(flush_redirect))
      fail("flush_redirect is unknown with flush_valid high");
    else if (commit_mask != '0 && $isunknown(commit_checkpoint))
      fail("commit_checkpoint is unknown with a commit");
  endfunction

  function automatic void sequence_core_reset(port_out_t seen);
    if (core_reset_kick) begin
      core_reset_kick = 0;
      if (core_reset_left == 0 && rst_n)
        core_reset_left = CORE_RESET_CYCLES;
    end

    if (core_reset_left > 0) begin
      if (rst_n) begin
        core_fall     = cycle;
        fall_edge     = $realtime - period_ns / 4.0;
        core_rise     = -1;
        core_released = 0;
        core_mode     = CORE_HOLD;
        gap_set       = 0;
        schedule.delete();
        offer_q.delete();
      end
      rst_n = 1'b0;
      core_reset_left--;
    end else if (!rst_n) begin
      rst_n     = 1'b1;
      core_rise = cycle;
      foreach (open_q[i])
        open_q[i].flushed = 1;
      open_q.delete();
      if (read_after_reset)
        reg_queue.push_back('{0, REG_STATUS, 0, -1, -1});
    end

    if (core_mode == CORE_HOLD && cycle >= core_fall + RESET_SETTLE)
      core_mode = CORE_NOISE;
    if (core_mode == CORE_NOISE && rst_n && core_rise >= 0 && seen.alloc_ready) begin
      core_mode     = CORE_RUN;
      core_released = 1;
      release_edge  = $realtime - period_ns / 4.0;
      release_span  = release_edge - fall_edge;
      ever_released = 1;
      releases++;
    end
  endfunction

  function automatic void drive(port_out_t seen);
    group_c g;

    alloc_valid = 1'b0;
    alloc_data  = random_alloc();
    cmp_valid   = '0;
    cmp_data    = random_cmp();
    lsf_record  = random_lsf();
    if (core_mode == CORE_HOLD)
      return;

    if (offer_q.size() == 0 && (core_mode == CORE_NOISE || (knobs.auto_alloc && chance(knobs.alloc_pct)))) begin
      g = new_group(auto_live());
      g.self_complete = 1;
      offer(g);
    end
    if (offer_q.size() > 0) begin
      alloc_valid = 1'b1;
      alloc_data  = offer_q[0].data;
    end

    if (core_mode == CORE_RUN)
      send_completions();
    else if (!seen.alloc_ready)
      send_reset_noise();
  endfunction

  function automatic void take_group(int id);
    group_c g;
    g = offer_q.pop_front();
    g.index        = id;
    g.accept_cycle = cycle;
    last_accept    = cycle;
    open_q.push_back(g);
    if (!g.manual && (knobs.auto_complete || g.self_complete))
      plan_group(g);
  endfunction

  function automatic void service_reads();
    read_check_t check;
    while (read_checks.size() > 0 && read_checks[0].hi <= model.processed) begin
      check = read_checks.pop_front();
      void'(model.check_read(check.addr, check.value, check.lo, check.hi));
    end
  endfunction

  // Inputs change and outputs are read a quarter period after the rising
  // edge, as at a real port. Changing a clock gate's enable while its clock
  // was low once left the simulator's latch on the old enable.
  //
  // The work of a cycle runs in a block of its own, woken by step, so that
  // the simulator's code for it stays out of the timed task. A long timed
  // task is split into a form that the sign-off build cannot compile.
  event step_event;
  bit   step_finish;

  function automatic void step_work();
    port_out_t seen;
    port_in_t  sent;

    seen = sample();
    check_known();
    observe(seen);
    sequence_core_reset(seen);
    drive(seen);

    sent.rst_n      = rst_n;
    sent.accepted   = alloc_valid && seen.alloc_ready;
    sent.serial     = (alloc_valid && offer_q.size() > 0) ? offer_q[0].serial : -1;
    sent.alloc_data = alloc_data;
    sent.cmp_valid  = cmp_valid;
    sent.cmp_data   = cmp_data;
    sent.lsf_record = lsf_record;
    if (sent.accepted)
      take_group(int'(seen.alloc_id));
    model.push(cycle, sent, seen);
    service_reads();
    if (cycle >= trace_from && cycle <= trace_to)
      $display("TRACE %0d rst %0b ready %0b id %0d valid %0b | cmp %h | mask %h flush %0b | model head %0d tail %0d count %0d",
               cycle, rst_n, seen.alloc_ready, seen.alloc_id, alloc_valid, cmp_valid,
               seen.commit_mask, seen.flush_valid, model.head, model.tail, model.count);

    if (!finishing && cycle >= limit_cycle) begin
      fail($sformatf("watchdog: test still running at cycle %0d", cycle));
      step_finish = 1'b1;
    end
    if (!finishing && errors + model.errors >= ERROR_LIMIT)
      step_finish = 1'b1;
  endfunction

  always @(step_event)
    step_work();

  task automatic tick();
    step_finish = 1'b0;
    -> step_event;
    #0;
    @(posedge clk);
    #(period_ns / 4.0);
    cycle++;
  endtask

  // finish_run drains with tick, not step, so that no task calls itself
  // and the simulator can inline every timed task.
  task automatic step();
    step_finish = 1'b0;
    -> step_event;
    #0;
    if (step_finish)
      finish_run();

    @(posedge clk);
    #(period_ns / 4.0);
    cycle++;
  endtask

  task automatic run(int cycles);
    repeat (cycles)
      step();
  endtask

  // ==========================================================================
  // Register requester, on reg_clk
  // ==========================================================================

  function automatic void abort_transfer();
    if (reg_state == REG_WAIT) begin
      reg_aborted++;
      if (reg_op.write && reg_op.addr == REG_THROTTLE)
        model.throttle_write_lost();
    end
    reg_req   = 1'b0;
    reg_state = REG_IDLE;
  endfunction

  // Handshake rules at every reg_clk edge. The requester has not yet
  // changed reg_req or reg_rst_n in this edge, so they are the levels that
  // the block sampled. The core side sees a request through a two-flop
  // synchronizer and its acknowledge comes back through another, so no
  // access can be acknowledged in the first two edges of its request.
  function automatic void watch_regport();
    bit ack;
    bit request;

    ack     = (reg_ack === 1'b1);
    request = (reg_req === 1'b1);
    if (!ever_released || !reg_rst_n) begin
      request_edges = 0;
      request_acks  = 0;
      ack_dropped   = 0;
      watch_ack     = ack;
      watch_rdata   = reg_rdata;
      return;
    end

    if (request) begin
      request_edges++;
      if (request_edges == 1)
        request_write = reg_write;
    end else begin
      request_edges = 0;
      request_acks  = 0;
      ack_dropped   = 0;
    end

    if (ack && !watch_ack) begin
      if (!request)
        fail("reg_ack rose while reg_req was low");
      else if (request_acks > 0)
        fail(ack_dropped ? "reg_ack rose again for an access whose acknowledge a core reset dropped" :
                           "reg_ack rose twice in one request");
      else if (request_edges <= 2)
        fail($sformatf("reg_ack rose at edge %0d of a request, before the access could reach the core domain",
                       request_edges));
      if (request)
        request_acks++;
    end

    if (!ack && watch_ack && request) begin
      if (rst_n && core_released)
        fail("reg_ack fell while reg_req was high, outside a reset");
      else
        ack_dropped = 1;
    end

    if (ack && (!rst_n || !core_released) && reg_edge > fall_edge + period_ns / 4.0 + 4.0 * reg_period_ns)
      fail("reg_ack high more than 4 reg_clk cycles after rst_n fell");

    if (ack && watch_ack && !request_write && reg_rdata !== watch_rdata)
      fail("reg_rdata changed while reg_ack was high");
    watch_ack   = ack;
    watch_rdata = reg_rdata;
  endfunction

  // reg_clk cycles from the release that follows the last fall of rst_n,
  // which comes as long after the fall as in the last core reset
  function automatic int cycles_from_release(realtime at);
    return int'($floor((at - fall_edge - release_span) / reg_period_ns));
  endfunction

  // A handshake that ended with reg_ack low lets the next request rise at
  // once, whatever reg_ack does after it.
  function automatic void reg_idle(bit ended = 0);
    reg_req   = 1'b0;
    reg_write = 1'($urandom());
    reg_addr  = REG_ADDR_W'($urandom());
    reg_wdata = $urandom();
    if (reg_queue.size() > 0 && (reg_rst_n || reg_req_in_reset) && (reg_ack === 1'b0 || ended)) begin
      reg_op    = reg_queue.pop_front();
      reg_req   = 1'b1;
      reg_write = reg_op.write;
      reg_addr  = reg_op.addr;
      reg_wdata = reg_op.wdata;
      reg_lo    = cycle;
      reg_phase = 0;
      reg_state = REG_WAIT;
      if (reg_op.write && reg_op.addr == REG_THROTTLE) begin
        model.throttle_write_begin(cycle, reg_op.wdata[7:0]);
        if (reg_op.wdata[7:0] != 0)
          gap_set = 1;
      end
    end
  endfunction

  function automatic void reg_tick();
    reg_edge = $realtime - reg_period_ns / 4.0;
    watch_regport();

    if (reg_reset_kick) begin
      reg_reset_kick = 0;
      reg_reset_left = REG_RESET_CYCLES;
      abort_transfer();
    end

    if (reg_reset_left > 0) begin
      reg_rst_n = 1'b0;
      reg_reset_left--;
    end else
      reg_rst_n = 1'b1;

    // outputs while either domain is in reset
    reg_reset_cycles = reg_rst_n ? 0 : reg_reset_cycles + 1;
    core_watch       = (rst_n && core_released) ? 0 : core_watch + 1;
    if (reg_reset_cycles >= 3 && (reg_ack !== 1'b0 || reg_rdata !== '0))
      fail("reg_ack or reg_rdata not low during the reg_clk reset");
    if (core_watch >= 5 && reg_ack !== 1'b0)
      fail("reg_ack not low while the core domain is in reset");

    case (reg_state)
      REG_IDLE:
        reg_idle();
      REG_WAIT: begin
        reg_phase++;
        if (reg_ack === 1'b1) begin
          reg_last_rdata = reg_rdata;
          if (!reg_op.write)
            read_checks.push_back('{reg_op.addr, reg_rdata, reg_lo, cycle});
          else if (reg_op.addr == REG_THROTTLE)
            model.throttle_write_end(cycle);
          if (hold_next) begin
            hold_next  = 0;
            hold_armed = 0;
            reg_state  = REG_HOLD;
          end else begin
            reg_req   = 1'b0;
            reg_state = REG_DROP;
          end
        end else if (reg_phase > REG_TIMEOUT) begin
          fail($sformatf("no reg_ack for %s of address %0d", reg_op.write ? "write" : "read", reg_op.addr));
          reg_req   = 1'b0;
          reg_state = REG_IDLE;
        end
      end
      // reg_req stays high after the acknowledge. Once rst_n has fallen, it
      // falls so that the block first sees it low hold_drop reg_clk cycles
      // from the core domain's release.
      REG_HOLD: begin
        reg_phase++;
        if (!rst_n)
          hold_armed = 1;
        if ((hold_armed && cycles_from_release($realtime + reg_period_ns * 0.75) >= hold_drop) ||
            reg_phase > REG_TIMEOUT) begin
          if (!hold_armed)
            fail("no core reset while reg_req was held after its acknowledge");
          hold_drop_edge = $realtime + reg_period_ns * 0.75;
          hold_ended     = (reg_ack === 1'b0);
          reg_req        = 1'b0;
          reg_state      = REG_DROP;
          if (hold_by_reset) begin
            reg_reset_left = REG_RESET_CYCLES - 1;
            reg_rst_n      = 1'b0;
            reg_state      = REG_IDLE;
            reg_transfers++;
          end
        end
      end
      REG_DROP: begin
        reg_phase++;
        if (reg_ack === 1'b0 || (hold_follow && hold_ended)) begin
          reg_state       = REG_IDLE;
          reg_last_length = reg_phase;
          reg_transfers++;
          if (hold_follow) begin
            hold_follow = 0;
            reg_idle(hold_ended);
          end
        end else if (reg_phase > REG_TIMEOUT) begin
          fail("reg_ack did not fall after reg_req fell");
          reg_state = REG_IDLE;
        end
      end
    endcase

    // resets planted in a given reg_clk cycle of the transfer
    if (reg_state != REG_IDLE && reg_phase == reg_op.core_reset_phase) begin
      core_reset_kick        = 1;
      reg_op.core_reset_phase = -1;
    end
    if (reg_state != REG_IDLE && reg_phase == reg_op.reg_reset_phase) begin
      reg_op.reg_reset_phase = -1;
      reg_reset_left = REG_RESET_CYCLES - 1;
      reg_rst_n      = 1'b0;
      abort_transfer();
    end
  endfunction

  always @(posedge reg_clk) begin
    #(reg_period_ns / 4.0);
    if (model != null)
      reg_tick();
  end

  function automatic void reg_post(bit write, bit [REG_ADDR_W-1:0] addr, bit [REG_DATA_W-1:0] wdata = '0,
                                   int reg_reset_phase = -1, int core_reset_phase = -1);
    reg_queue.push_back('{write, addr, wdata, reg_reset_phase, core_reset_phase});
  endfunction

  task automatic reg_wait();
    int stop_at;
    stop_at = cycle + 4000;
    while ((reg_queue.size() > 0 || reg_state != REG_IDLE) && cycle < stop_at)
      step();
    if (cycle >= stop_at)
      fail("register port did not become idle");
  endtask

  task automatic reg_load(bit [REG_ADDR_W-1:0] addr);
    reg_post(0, addr);
    reg_wait();
  endtask

  task automatic reg_store(bit [REG_ADDR_W-1:0] addr, bit [REG_DATA_W-1:0] wdata);
    reg_post(1, addr, wdata);
    reg_wait();
    if (addr == REG_THROTTLE && wdata[7:0] == 0)
      gap_set = 0;
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic allocate(group_c g);
    int stop_at;
    g.manual = 1;
    offer(g);
    stop_at = cycle + 2000;
    while (g.index < 0 && cycle < stop_at)
      step();
    if (g.index < 0)
      fail($sformatf("group %0d was never accepted", g.serial));
  endtask

  task automatic allocate_all(group_c list[$]);
    foreach (list[i])
      allocate(list[i]);
  endtask

  task automatic drain(int budget = 4000);
    int  stop_at;
    bit  saved;
    completion_t keep[$];

    saved            = knobs.auto_alloc;
    knobs.auto_alloc = 0;
    stop_at          = cycle + budget;
    while (cycle < stop_at) begin
      keep.delete();
      foreach (schedule[i]) begin
        if (schedule[i].forced || schedule[i].serial < 0)
          keep.push_back(schedule[i]);
        else if (!groups[schedule[i].serial].flushed && !groups[schedule[i].serial].finished)
          keep.push_back(schedule[i]);
      end
      schedule = keep;
      if (offer_q.size() == 0 && schedule.size() == 0 && core_mode == CORE_RUN &&
          !model.in_reset && model.count == 0 && cycle - last_accept > 6 &&
          model.processed >= cycle - 4)
        break;
      step();
    end
    if (cycle >= stop_at)
      fail($sformatf("drain timed out: occupancy %0d, %0d completions scheduled", model.count, schedule.size()));
    while (open_q.size() > 0 && open_q[0].live == '0) begin
      open_q[0].finished = 1;
      void'(open_q.pop_front());
    end
    if (open_q.size() > 0)
      fail($sformatf("%0d groups outstanding after the drain, first %0d (index %0d, accepted %0d, live %b, completed %b, %0d pending)",
                     open_q.size(), open_q[0].serial, open_q[0].index, open_q[0].accept_cycle, open_q[0].live,
                     completed_slots(open_q[0]), open_q[0].pending));
    knobs.auto_alloc = saved;
  endtask

  function automatic bit [SLOTS-1:0] completed_slots(group_c g);
    bit [SLOTS-1:0] done;
    for (int s = 0; s < SLOTS; s++)
      done[s] = g.first_cycle[s] >= 0;
    return done;
  endfunction

  task automatic audit();
    for (int a = 0; a < 8; a++)
      reg_load(REG_ADDR_W'(a));
  endtask

  task automatic read_faults();
    reg_load(REG_FAULT_INFO);
    reg_load(REG_FAULT_LO);
    reg_load(REG_FAULT_HI);
  endtask

  // Zero-live groups step the head one a cycle
  task automatic lap_silent(int groups_wanted);
    group_c g;
    for (int i = 0; i < groups_wanted; i++) begin
      g = new_group('0);
      g.manual = 1;
      offer(g);
    end
    drain();
  endtask

  // Full groups, completed at once, bring the head to an index so that
  // every index on the way has held a committed group
  task automatic lap_full_to(int target);
    knobs_t saved;
    int     wanted;
    group_c g;
    drain();
    saved = knobs;
    knobs.auto_complete = 1;
    knobs.paired        = 0;
    knobs.latency_min   = 1;
    knobs.latency_max   = 2;
    wanted = wrap(target - model.head);
    if (wanted < 8)
      wanted += GROUPS;
    for (int i = 0; i < wanted; i++) begin
      g = new_group('1);
      offer(g);
    end
    drain();
    knobs = saved;
    if (model.head != target)
      fail($sformatf("head is %0d after the lap, expected %0d", model.head, target));
  endtask

  task automatic core_reset_wait();
    int start_count;
    int stop_at;
    start_count          = releases;
    core_reset_kick = 1;
    stop_at         = cycle + 500;
    while (releases == start_count && cycle < stop_at)
      step();
    if (releases == start_count)
      fail("core domain not released after the reset");
  endtask

  task automatic run_until(int target);
    while (cycle < target)
      step();
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // A stream in which every group waits on one late slot, one group every
  // three cycles. The late slot takes every slot of every index over eight
  // rounds, and each group enters the window from the slot status flops
  // before its late completion arrives.
  task automatic late_slot_stream(int rounds);
    group_c list[$];
    int     total;
    int     next;
    int     base;
    int     slot;
    int     stop_at;

    drain();
    total = rounds * GROUPS;
    for (int k = 0; k < total; k++) begin
      list.push_back(new_group('1));
      list[k].manual = 1;
      offer(list[k]);
    end
    base    = cycle + 24;
    next    = 0;
    stop_at = base + 3 * total + 200;
    while (next < total && cycle < stop_at) begin
      // the bound is tested apart, because the sign-off build evaluates
      // both sides of a logical and
      while (next < total) begin
        if (list[next].index < 0)
          break;
        slot = (list[next].index + next / GROUPS) % SLOTS;
        finish_group(list[next], 0, 1, SLOTS'(1 << slot));
        add_completion(list[next], slot, base + 3 * next - cycle, DONE_PLAIN);
        next++;
      end
      step();
    end
    if (next < total)
      fail($sformatf("late-slot stream stalled after %0d groups", next));
    drain();
  endtask

  task automatic test_workload();
    group_c g;

    knobs = quiet_knobs();
    knobs.auto_alloc       = 1;
    knobs.auto_complete    = 1;
    knobs.paired           = 1;
    knobs.partial_live_pct = 10;
    run(400);

    window_lo = cycle;
    window_hi = cycle + 1000;
    for (int i = 0; i < 18; i++) begin
      reg_post(0, (i % 3 == 0) ? REG_STATUS : (i % 3 == 1) ? REG_RETIRED : REG_POINTERS);
      run(150);
    end
    drain();

    // one group at a time, the oldest when it completes
    for (int i = 0; i < 40; i++) begin
      g = new_group((i % 4 == 3) ? SLOTS'($urandom_range(255, 1)) : '1);
      allocate(g);
      finish_group(g, 0, i % 12);
      drain();
    end
    audit();

    if (ctc_samples == 0)
      fail("no uncontended group for completion_to_commit_cycles");
    $display("FIGURE retired_groups_per_kcycle %0d", window_retired);
    $display("FIGURE completion_to_commit_cycles %0d", ctc_worst);
  endtask

  // ==========================================================================
  // Test: stops
  // ==========================================================================

  task automatic stop_case(bit [SLOTS-1:0] live, int slot, outcome_t outcome, int port);
    group_c g;
    g = new_group(live);
    allocate(g);
    finish_group(g, 0, 2, SLOTS'(1 << slot));
    add_completion(g, slot, pick(0, 4), outcome, port);
    drain();
    read_faults();
  endtask

  // record landing while its group waits in the window
  task automatic window_record_case(int offset, int slot, int port);
    group_c list[$];
    int     block;

    block = (slot + 1) % SLOTS;
    for (int j = 0; j <= offset; j++)
      list.push_back(new_group('1));
    allocate_all(list);
    for (int j = 0; j < offset; j++)
      finish_group(list[j], 0, 1, (j == 0) ? SLOTS'(1 << block) : '0);
    finish_group(list[offset], 0, 1, SLOTS'(1 << slot));
    add_completion(list[offset], slot, 4, DONE_LSU, port);
    if (offset > 0)
      add_completion(list[0], block, 12, DONE_PLAIN);
    drain();
  endtask

  task automatic test_window_offsets();
    group_c list[$];
    group_c g;
    int     base;
    int     offset;
    int     offsets[3] = '{1, 2, 4};

    // earlier occupants leave a record in every fault word of six indices
    drain();
    base = model.head;
    for (int i = 0; i < 6; i++) begin
      g = new_group('1);
      allocate(g);
      for (int s = 1; s < SLOTS; s++)
        add_completion(g, s, s / 3, DONE_LSU);
      add_completion(g, 0, 8, DONE_LSU);
      drain();
    end
    lap_silent(GROUPS - 6);
    if (model.head != base)
      fail($sformatf("head %0d after the lap, expected %0d", model.head, base));

    // offset 0: the fault arrives 50 cycles after the group became the head
    g = new_group('1);
    allocate(g);
    finish_group(g, 0, 2, 8'b0001_0000);
    add_completion(g, 4, 50, DONE_LSU);
    drain();
    read_faults();

    // offsets 1, 2 and 4: the head waits while a younger group faults
    foreach (offsets[i]) begin
      offset = offsets[i];
      list.delete();
      for (int j = 0; j <= offset; j++)
        list.push_back(new_group('1));
      allocate_all(list);
      finish_group(list[0], 0, 2, 8'b0100_0000);
      for (int j = 1; j <= offset; j++)
        finish_group(list[j], 0, 2, (j == offset) ? 8'b0000_0100 : 8'b0000_0000);
      add_completion(list[offset], 2, 3, DONE_LSU);
      add_completion(list[0], 6, 20 + offset, DONE_PLAIN);
      drain();
      read_faults();
    end

    // offsets 0 to 2 on every slot and every record port
    for (int offset = 0; offset < WINDOW_ENTRIES; offset++)
      for (int slot = 0; slot < SLOTS; slot++)
        for (int port = LSF_FIRST; port < CMP_PORTS; port++)
          window_record_case(offset, slot, port);

    // offset 1, with the fault near the cycle in which the group becomes the head
    for (int shift = -3; shift <= 3; shift++) begin
      list.delete();
      list.push_back(new_group('1));
      list.push_back(new_group('1));
      allocate_all(list);
      finish_group(list[0], 0, 1, 8'b1000_0000);
      finish_group(list[1], 0, 1, 8'b0000_1000);
      add_completion(list[0], 7, 10, DONE_PLAIN);
      add_completion(list[1], 3, 10 + shift, DONE_LSU);
      drain();
      read_faults();
    end
  endtask

  // A stop written into the slot status while its group waits outside the
  // window. A head group with one late slot and groups without live slots
  // fill the window, and the target enters it from the status flops when
  // the head retires. The filler count is chosen so that the target takes
  // an index not yet taken in this lap.
  //
  // With a drop port, six younger groups send load-store records for the
  // same slot, three in one cycle and three in the next, so that the
  // youngest record of the second cycle is dropped on that port in the
  // edge in which the target's stop is written.
  bit lap_taken [GROUPS];

  task automatic outside_stop(bit by_index, int slot_choice, int port, outcome_t outcome, bit [5:0] cause,
                              int drop_port = -1);
    group_c head_group;
    group_c target;
    group_c filler;
    group_c younger[$];
    group_c last;
    int     fillers;
    int     index;
    int     slot;
    int     lead;
    int     stop_at;

    fillers = 2;
    for (int extra = 2; extra <= 5; extra++) begin
      index = wrap(int'(alloc_id) + 1 + extra);
      if (!lap_taken[index]) begin
        fillers = extra;
        break;
      end
    end
    slot = by_index ? (wrap(int'(alloc_id) + 1 + fillers) + slot_choice) % SLOTS : slot_choice;

    head_group = new_group(SLOTS'(1 << ((slot + 1) % SLOTS)));
    head_group.manual = 1;
    offer(head_group);
    for (int i = 0; i < fillers; i++) begin
      filler = new_group('0);
      filler.manual = 1;
      offer(filler);
    end
    target = new_group(SLOTS'(1 << slot));
    target.manual = 1;
    offer(target);
    last = target;
    if (drop_port >= 0)
      for (int i = 0; i < 6; i++) begin
        younger.push_back(new_group(SLOTS'(1 << slot)));
        younger[i].manual = 1;
        offer(younger[i]);
        last = younger[i];
      end
    stop_at = cycle + 100;
    while (last.index < 0 && cycle < stop_at)
      step();
    lap_taken[target.index] = 1;

    // the drop is decided two cycles after the second group of records
    lead = 0;
    if (drop_port >= 0) begin
      for (int i = 0; i < LSF_PORTS; i++)
        add_completion(younger[i], slot, 0, DONE_LSU, LSF_FIRST + i);
      add_completion(younger[3], slot, 1, DONE_LSU, LSF_FIRST + (drop_port - LSF_FIRST + 1) % LSF_PORTS);
      add_completion(younger[4], slot, 1, DONE_LSU, LSF_FIRST + (drop_port - LSF_FIRST + 2) % LSF_PORTS);
      add_completion(younger[5], slot, 1, DONE_LSU, drop_port);
      lead = 2;
    end
    add_completion(target, slot, lead, outcome, port);
    schedule[schedule.size()-1].cause = cause;
    add_completion(head_group, (slot + 1) % SLOTS, lead, DONE_PLAIN);
    while (!target.finished && cycle < stop_at)
      step();
    if (!target.finished)
      fail($sformatf("group %0d (index %0d) with a stop outside the window did not retire",
                     target.serial, target.index));
  endtask

  // Execution faults on every port on every index, with the slot and the
  // cause turning from lap to lap, so that every index also stops on
  // every slot and sees each cause bit at 0 and at 1.
  task automatic outside_exec_sweep();
    drain();
    for (int port = 0; port < LSF_FIRST; port++) begin
      lap_taken = '{default: 0};
      for (int k = 0; k < GROUPS; k++)
        outside_stop(1, port, port, DONE_EXEC, (k % 2 == port % 2) ? 6'b101010 : 6'b010101);
    end
    drain();
  endtask

  // Drops in the edge in which an older group's execution fault is
  // written outside the window, on each record port of each slot, then on
  // every index with the slot and both ports turning.
  task automatic outside_drop_sweep();
    drain();
    lap_taken = '{default: 0};
    for (int k = 0; k < SLOTS * LSF_PORTS; k++)
      outside_stop(0, k / LSF_PORTS, k % LSF_FIRST, DONE_EXEC, (k % 2 == 0) ? 6'b111111 : 6'b010110,
                   LSF_FIRST + k % LSF_PORTS);
    lap_taken = '{default: 0};
    for (int k = 0; k < GROUPS; k++)
      outside_stop(1, k % SLOTS, k % LSF_FIRST, DONE_EXEC, (k % 2 == 0) ? 6'b101110 : 6'b110101,
                   LSF_FIRST + k % LSF_PORTS);
    drain();
  endtask

  task automatic test_stops();
    group_c list[$];
    group_c g;

    knobs = quiet_knobs();
    run(4);

    // execution faults on ports 0 to 8, load-store faults on ports 9 to 11
    for (int port = 0; port < CMP_PORTS; port++)
      stop_case('1, pick(0, SLOTS - 1), (port < LSF_FIRST) ? DONE_EXEC : DONE_LSU, port);

    // refetch on every port, and fault with refetch
    for (int port = 0; port < CMP_PORTS; port++)
      stop_case('1, pick(0, SLOTS - 1), DONE_REFETCH, port);
    stop_case('1, 4, DONE_BOTH, 2);
    stop_case('1, 5, DONE_BOTH, 10);

    // split at slot 0, at slot 7, and with slots below the stop not live
    stop_case('1, 0, DONE_EXEC, 1);
    stop_case('1, 7, DONE_LSU, 11);
    stop_case(8'b1110_0000, 5, DONE_EXEC, 6);
    stop_case(8'b1010_1010, 5, DONE_REFETCH, 4);
    stop_case(8'b0000_0001, 0, DONE_LSU, 9);

    // two stops in the head group, the older one last
    g = new_group('1);
    allocate(g);
    finish_group(g, 0, 1, 8'b0000_1010);
    add_completion(g, 3, 1, DONE_LSU, 9);
    add_completion(g, 1, 5, DONE_LSU, 10);
    drain();
    read_faults();

    g = new_group('1);
    allocate(g);
    finish_group(g, 0, 1, 8'b0100_0100);
    add_completion(g, 6, 1, DONE_LSU, 11);
    add_completion(g, 2, 3, DONE_EXEC, 0);
    drain();
    read_faults();

    g = new_group('1);
    allocate(g);
    finish_group(g, 0, 1, 8'b0010_0010);
    add_completion(g, 5, 1, DONE_EXEC, 3);
    add_completion(g, 1, 2, DONE_LSU, 9);
    drain();
    read_faults();

    // three records for one slot in one cycle, the head group's on the last port
    for (int round = 0; round < 3; round++) begin
      list.delete();
      for (int i = 0; i < 3; i++)
        list.push_back(new_group('1));
      allocate_all(list);
      finish_group(list[0], 0, 1, 8'b0000_1010);
      add_completion(list[0], 3, 1, DONE_LSU, 9);
      finish_group(list[1], 0, 1, 8'b0000_0010);
      finish_group(list[2], 0, 1, 8'b0000_0010);
      add_completion(list[0], 1, 5, DONE_LSU, (round == 0) ? 11 : (round == 1) ? 10 : 9);
      add_completion(list[1], 1, 5, DONE_LSU, (round == 0) ? 9 : (round == 1) ? 11 : 10);
      add_completion(list[2], 1, 5, DONE_LSU, (round == 0) ? 10 : (round == 1) ? 9 : 11);
      drain();
      read_faults();
    end

    test_window_offsets();
    outside_exec_sweep();
    late_slot_stream(SLOTS);
    audit();

    if (f2r_samples == 0)
      fail("no uncontended split for fault_to_redirect_cycles");
    $display("FIGURE fault_to_redirect_cycles %0d", f2r_worst);
  endtask

  // ==========================================================================
  // Test: reuse
  // ==========================================================================

  task automatic occupancy_cases();
    group_c older[$];
    group_c g;
    for (int occupancy = 0; occupancy <= 3; occupancy++) begin
      older.delete();
      for (int i = 0; i < occupancy; i++)
        older.push_back(new_group(SLOTS'($urandom_range(255, 1))));
      allocate_all(older);
      g = new_group('1);
      allocate(g);
      finish_group(g, 0, 0);
      run(6);
      for (int i = occupancy - 1; i >= 0; i--)
        finish_group(older[i], occupancy - 1 - i, occupancy + 1 - i);
      drain();

      // the same occupancy with the groups offered back to back
      older.delete();
      for (int i = 0; i <= occupancy; i++)
        older.push_back(new_group('1));
      foreach (older[i]) begin
        older[i].manual = 1;
        offer(older[i]);
      end
      while (older[occupancy].index < 0)
        step();
      foreach (older[i])
        finish_group(older[i], 0, 1 + occupancy - i);
      drain();
    end
  endtask

  // load-store stop on every slot of every index
  task automatic record_lap();
    group_c g;
    int     stop_at;

    drain();
    for (int slot = 0; slot < SLOTS; slot++)
      for (int i = 0; i < GROUPS; i++) begin
        g = new_group(SLOTS'(1 << slot));
        allocate(g);
        add_completion(g, slot, 0, DONE_LSU);
        stop_at = cycle + 40;
        while (!g.finished && cycle < stop_at)
          step();
        if (!g.finished)
          fail($sformatf("group %0d (index %0d) did not split", g.serial, g.index));
      end
    drain();
  endtask

  task automatic test_reuse();
    knobs = quiet_knobs();
    run(4);
    occupancy_cases();
    lap_full_to(wrap(41));
    occupancy_cases();
    lap_full_to(GROUPS - 1);
    occupancy_cases();
    lap_full_to(GROUPS - 2);
    occupancy_cases();
    lap_full_to(wrap(60));
    record_lap();
    core_reset_wait();
    drain();
    occupancy_cases();
    audit();
  endtask

  // ==========================================================================
  // Test: flush
  // ==========================================================================

  task automatic flush_with_full_queue(int shift);
    group_c head_group;
    group_c victim;
    group_c younger[$];
    group_c reuse[$];
    int     decision;

    drain();
    head_group = new_group('1);
    allocate(head_group);
    for (int i = 0; i < 6; i++)
      younger.push_back(new_group('1));
    allocate_all(younger);
    finish_group(head_group, 0, 1, 8'b0000_0100);
    foreach (younger[i])
      finish_group(younger[i], 0, 1, 8'b0100_0000);
    run(4);

    // records for slot 6 reach the queue in the two edges start_count the flush
    decision = cycle + 2 + 2;
    add_completion(head_group, 2, 2, DONE_EXEC, 0);
    for (int i = 0; i < 3; i++)
      add_completion(younger[i], 6, 3 + shift, DONE_LSU, LSF_FIRST + i);
    for (int i = 3; i < 5; i++)
      add_completion(younger[i], 6, 4 + shift, DONE_LSU, LSF_FIRST + i - 3);

    // a group offered in the decision cycle is discarded
    run_until(decision);
    victim = new_group('1);
    victim.manual = 1;
    offer(victim);
    step();

    // the same indices are allocated as soon as alloc_ready rises
    for (int i = 0; i < 5; i++) begin
      reuse.push_back(new_group('1));
      reuse[i].manual = 1;
      offer(reuse[i]);
    end
    while (reuse[4].index < 0)
      step();
    if (reuse[0].accept_cycle != decision + FLUSH_HOLD + 1)
      fail($sformatf("first group after the flush accepted in cycle %0d, expected %0d",
                     reuse[0].accept_cycle, decision + FLUSH_HOLD + 1));
    foreach (reuse[i])
      finish_group(reuse[i], 0, 2, (i == 1 || i == 3) ? 8'b0100_0000 : 8'b0000_0000);
    add_completion(reuse[1], 6, 4, DONE_PLAIN);
    add_completion(reuse[3], 6, 4, DONE_LSU);
    drain();
    read_faults();
  endtask

  task automatic split_in_stream(int wait_cycles, int slot);
    group_c head_group;
    drain();
    head_group = new_group('1);
    allocate(head_group);
    knobs.auto_alloc = 1;
    finish_group(head_group, 0, 2, SLOTS'(1 << slot));
    add_completion(head_group, slot, wait_cycles, DONE_EXEC);
    run(wait_cycles + 20);
    reg_post(0, REG_POINTERS);
    run(30);
    drain();
  endtask

  // The probe is accepted in a cycle in which the head already points at
  // its index, so the next decision reads its window entry one cycle before
  // the allocation reaches the slices. An entry that a flush or a reset left
  // valid and ready then retires the probe before it has completed.
  task automatic probe(group_c g, bit hold);
    allocate(g);
    if (!hold) begin
      finish_group(g, 0, 0);
      run(2);
    end
  endtask

  // Split of a group that stopped outside the window, with the three groups
  // behind it complete, then a probe on each of their indices. The last
  // probe is held and becomes the next head.
  task automatic flush_probe_step(ref group_c head_group, input int fillers, input int port, input outcome_t outcome);
    group_c list[$];
    group_c target;
    group_c probes[3];
    int     slot;
    int     stop_at;

    for (int i = 0; i < fillers; i++)
      list.push_back(new_group('1));
    target = new_group('1);
    list.push_back(target);
    for (int i = 0; i < 3; i++)
      list.push_back(new_group('1));
    allocate_all(list);

    slot = pick(0, SLOTS - 1);
    foreach (list[i])
      if (list[i] != target)
        finish_group(list[i], 0, 1);
    finish_group(target, 0, 1, SLOTS'(1 << slot));
    add_completion(target, slot, 1, outcome, port);
    run(4);
    finish_group(head_group, 0, 0);

    stop_at = cycle + 200;
    while (!target.finished && cycle < stop_at)
      step();
    if (!target.finished)
      fail($sformatf("group %0d (index %0d) did not split", target.serial, target.index));

    for (int i = 0; i < 3; i++) begin
      probes[i] = new_group('1);
      probe(probes[i], i == 2);
    end
    head_group = probes[2];
  endtask

  // Each step moves the head by six, and every twentieth step by seven, so
  // that the stopping group takes every index once.
  task automatic flush_probe_sweep();
    group_c   head_group;
    int       port;
    outcome_t outcome;

    drain();
    head_group = new_group('1);
    allocate(head_group);
    for (int i = 0; i < GROUPS; i++) begin
      port = i % CMP_PORTS;
      if ((i / CMP_PORTS) % 2 == 1)
        outcome = DONE_REFETCH;
      else
        outcome = (port < LSF_FIRST) ? DONE_EXEC : DONE_LSU;
      flush_probe_step(head_group, (i % 20 == 19) ? 3 : 2, port, outcome);
    end
    finish_group(head_group, 0, 0);
    drain();
  endtask

  // Split of the head group while the drain queue of one slot is full.
  // Flushed groups send load-store records on all three record ports in
  // each of the four cycles up to the decision, so that the last ones land
  // in the flush cycle, and the split group's own younger slot takes its
  // first record in the decision cycle. Completions of flushed micro-ops
  // follow on every port up to D+7. The flushed indices are allocated
  // again from D+8, the earliest cycle, with records at once, and one of
  // them enters the window through the queue lookup or the fault macro.
  // With reset set, the core reset starts in the flush cycle instead, with
  // the head placed so that the first indices after the reset are the
  // flushed ones, and the groups are offered from the release on.
  task automatic flush_edge_case(int slot, bit reset);
    group_c head_group;
    group_c younger[$];
    group_c reuse[$];
    int     stop_slot;
    int     decision;
    int     port;

    drain();
    if (reset && model.head != GROUPS - 1)
      lap_silent(wrap(GROUPS - 1 - model.head));
    stop_slot = (slot == 0) ? 1 : 0;
    head_group = new_group('1);
    allocate(head_group);
    for (int i = 0; i < 12; i++)
      younger.push_back(new_group(SLOTS'(1 << slot)));
    allocate_all(younger);

    decision = cycle + 6;
    finish_group(head_group, 0, 1, SLOTS'((1 << stop_slot) | ((slot != 0) ? (1 << slot) : 0)));
    add_completion(head_group, stop_slot, decision - 2 - cycle, DONE_EXEC, pick(0, LSF_FIRST - 1));
    for (int r = 0; r < 4; r++)
      for (int j = 0; j < LSF_PORTS; j++)
        if (r == 3 && j == 0 && slot != 0)
          add_completion(head_group, slot, decision - cycle, DONE_LSU, LSF_FIRST);
        else
          add_completion(younger[3 * r + j], slot, decision - 3 + r - cycle, DONE_LSU, LSF_FIRST + j);
    for (int d = 1; d <= FLUSH_HOLD; d++)
      for (int p = 0; p < CMP_PORTS; p++)
        add_completion(younger[(d + p) % 12], slot, decision + d - cycle,
                       (p < LSF_FIRST) ? DONE_EXEC : DONE_LSU, p, 0, 1);

    run_until(decision + 1);
    if (reset) begin
      run_until(decision + 2);
      core_reset_wait();
    end

    // the head of the new groups waits while a record of the fourth is
    // queued and written outside the window
    for (int i = 0; i < 6; i++) begin
      reuse.push_back(new_group((i == 0) ? SLOTS'(1 << ((slot + 1) % SLOTS)) : SLOTS'(1 << slot)));
      reuse[i].manual = 1;
      offer(reuse[i]);
    end
    while (reuse[5].index < 0)
      step();
    if (!reset && reuse[0].accept_cycle != decision + FLUSH_HOLD + 1)
      fail($sformatf("first group after the flush accepted in cycle %0d, expected %0d",
                     reuse[0].accept_cycle, decision + FLUSH_HOLD + 1));
    port = LSF_FIRST;
    for (int i = 1; i < 6; i++)
      if (i == 3 || i == 5)
        add_completion(reuse[i], slot, (i == 3) ? 0 : 1, DONE_LSU, port++);
      else
        add_completion(reuse[i], slot, 0, DONE_PLAIN);
    add_completion(reuse[0], (slot + 1) % SLOTS, 2 + slot % 4, DONE_PLAIN);
    drain();
    read_faults();
  endtask

  // A load-store record that is written into the fault macro before its
  // group enters the window, so that the entry takes it from the macro
  // read. A head group with one late slot and groups without live slots
  // hold the target outside the window. The record is at its port so that
  // it is written offset edges before the entering edge, and offset 1 is
  // a write at the edge of the read itself.
  //
  // With plant_gap set, a group younger than the target, at the index that
  // the next case's target takes, leaves a record for plant_slot in the
  // macro and is flushed by the target's split, so that the next case's
  // word holds a flushed group's record until its own record is written.
  // A skipped read leaves the last word read, or zero, on the macro
  // outputs, and the redirect shows only the cause. The sweep's causes are
  // therefore never zero and never repeat within 255 records.
  int entry_cause = 0;

  function automatic bit [RCAUSE_W-1:0] next_entry_cause();
    entry_cause = entry_cause % 255 + 1;
    return RCAUSE_W'(entry_cause);
  endfunction

  task automatic entry_case(int slot, int port, int offset, int extra, int plant_gap, int plant_slot);
    group_c head_group;
    group_c filler;
    group_c target;
    group_c plant;
    int     late;
    int     record_cycle;
    int     late_cycle;
    int     stop_at;

    late = (slot + 1) % SLOTS;
    head_group = new_group(SLOTS'(1 << late));
    head_group.manual = 1;
    offer(head_group);
    for (int i = 0; i < 2 + extra; i++) begin
      filler = new_group('0);
      filler.manual = 1;
      offer(filler);
    end
    target = new_group('1);
    target.manual = 1;
    offer(target);
    plant = null;
    if (plant_gap > 0) begin
      for (int i = 1; i < plant_gap; i++) begin
        filler = new_group('0);
        filler.manual = 1;
        offer(filler);
      end
      plant = new_group(SLOTS'(1 << plant_slot));
      plant.manual = 1;
      offer(plant);
    end
    stop_at = cycle + 200;
    while (target.index < 0 && cycle < stop_at)
      step();
    if (target.index < 0) begin
      fail($sformatf("entry case on slot %0d was not accepted", slot));
      return;
    end

    // The entering edge is record_cycle + 4 + offset. The planted group is
    // accepted plant_gap cycles after the target, and its record follows
    // the target's, so that it never delays it in a shared queue, and
    // reaches the macro by the entering edge + 1, before the flush.
    record_cycle = target.accept_cycle + 1;
    if (plant != null && record_cycle < target.accept_cycle + plant_gap - offset)
      record_cycle = target.accept_cycle + plant_gap - offset;
    if (record_cycle < cycle)
      record_cycle = cycle;
    late_cycle = record_cycle + offset - 1 - extra;
    if (late_cycle < cycle) begin
      record_cycle += cycle - late_cycle;
      late_cycle = cycle;
    end

    finish_group(target, 0, record_cycle - cycle, SLOTS'(1 << slot));
    add_completion(target, slot, record_cycle - cycle, DONE_LSU, LSF_FIRST + port);
    schedule[schedule.size()-1].record[RCAUSE_LSB +: RCAUSE_W] = next_entry_cause();
    add_completion(head_group, late, late_cycle - cycle, DONE_PLAIN);
    if (plant != null) begin
      while (plant.index < 0 && cycle < stop_at)
        step();
      add_completion(plant, plant_slot, (cycle > record_cycle) ? 0 : record_cycle + 1 - cycle,
                     DONE_LSU, LSF_FIRST + pick(0, LSF_PORTS - 1));
      schedule[schedule.size()-1].record[RCAUSE_LSB +: RCAUSE_W] = next_entry_cause();
    end
    while (!target.finished && cycle < stop_at)
      step();
    if (!target.finished)
      fail($sformatf("group %0d (index %0d) with a record in the macro did not split", target.serial, target.index));
  endtask

  // Every index on every slot once, with the record port, the offset (1 to
  // 4) and the flushed word turning within each slot
  bit entry_taken [SLOTS][GROUPS];

  function automatic int entry_extra(int slot, int head);
    for (int extra = 0; extra < 4; extra++)
      if (!entry_taken[slot][wrap(head + 3 + extra)])
        return extra;
    return 0;
  endfunction

  // Below 96 groups each slot takes every index twice, so that every
  // combination still has several cases.
  task automatic entry_sweep();
    int per_slot;
    int total;
    int head;
    int extra;
    int next_extra;
    int target;
    int rest;
    int plant_gap;
    int next_slot;

    knobs = quiet_knobs();
    drain();
    $display("INFO entry sweep from cycle %0d", cycle);
    foreach (entry_taken[s, g])
      entry_taken[s][g] = 0;
    per_slot = GROUPS * ((96 + GROUPS - 1) / GROUPS);
    total    = SLOTS * per_slot;
    head     = model.head;
    extra    = entry_extra(0, head);
    for (int k = 0; k < total; k++) begin
      target = wrap(head + 3 + extra);
      entry_taken[k / per_slot][target] = 1;
      rest       = k % per_slot;
      plant_gap  = 0;
      next_slot  = 0;
      next_extra = 0;
      if (k + 1 < total) begin
        next_slot = (k + 1) / per_slot;
        if ((k + 1) % GROUPS == 0)
          for (int g = 0; g < GROUPS; g++)
            entry_taken[next_slot][g] = 0;
        next_extra = entry_extra(next_slot, wrap(target + 1));
        if ((((k + 1) % per_slot) / 12) % 2 == 1)
          plant_gap = 4 + next_extra;
      end
      entry_case(k / per_slot, rest % LSF_PORTS, 1 + (rest / LSF_PORTS) % 4, extra, plant_gap, next_slot);
      head  = wrap(target + 1);
      extra = next_extra;
    end
    drain();
  endtask

  task automatic test_flush();
    group_c head_group;
    int     waits[5] = '{3, 6, 12, 30, 60};

    knobs = quiet_knobs();
    run(4);
    for (int shift = -1; shift <= 1; shift++)
      flush_with_full_queue(shift);

    // window entries cleared by the flush, on every index
    flush_probe_sweep();

    // a full drain queue and records of flushed groups up to the flush
    // cycle, then reuse of their indices at D+8 or after a core reset
    for (int slot = 0; slot < SLOTS; slot++)
      flush_edge_case(slot, slot % 4 == 3);

    // allocation offered in every cycle around a split
    knobs.auto_complete = 1;
    knobs.latency_max   = 5;
    foreach (waits[i])
      split_in_stream(waits[i], pick(0, SLOTS - 1));

    knobs.auto_alloc  = 1;
    knobs.exec_pct    = 1;
    knobs.lsu_pct     = 1;
    knobs.refetch_pct = 1;
    for (int i = 0; i < 8; i++) begin
      run(120);
      reg_post(0, REG_POINTERS);
    end
    drain();

    // flush of a full ROB
    knobs = quiet_knobs();
    knobs.auto_complete = 1;
    head_group = new_group('1);
    allocate(head_group);
    finish_group(head_group, 0, 1, 8'b0000_1000);
    for (int i = 0; i < GROUPS + 4; i++)
      offer(new_group('1));
    run(GROUPS + 20);
    reg_load(REG_STATUS);
    add_completion(head_group, 3, 1, DONE_LSU);
    run(12);
    drain();
    read_faults();

    // records read from the fault macro as their group enters the window
    entry_sweep();
    audit();
  endtask

  // ==========================================================================
  // Test: overflow
  // ==========================================================================

  // A load-store record of a group outside the window, queued behind
  // records of younger groups on the same slot, so that it lands in the
  // given queue entry. The head is released shift cycles after the record
  // is at its port, which takes the record into the window from the landing
  // register, the queue or the macro.
  task automatic deep_record_case(int entry, int shift, int port, bit [RECORD_W-1:0] record, bit even, int slot);
    int     pattern[4][$] = '{'{}, '{2, 1}, '{3, 1, 1}, '{3, 2, 1, 1, 1}};
    group_c head_group;
    group_c target;
    group_c list[$];
    group_c younger[$];
    int     lead;
    int     next;
    int     on;

    // With even set, the target takes an even index and a younger group of
    // odd distance has the last record on the middle port, so that a
    // group index mixed with that port's landing register differs in bit 0.
    drain();
    head_group = new_group('1);
    list.push_back(new_group('1));
    list.push_back(new_group('1));
    if ((int'(alloc_id) + 3) % 2 != (even ? 0 : 1))
      list.push_back(new_group('1));
    target = new_group('1);
    list.push_back(target);
    for (int i = 0; i < 8; i++) begin
      younger.push_back(new_group('1));
      list.push_back(younger[i]);
    end
    allocate(head_group);
    allocate_all(list);

    finish_group(head_group, 0, 1, 8'b1000_0000);
    foreach (list[i])
      finish_group(list[i], 0, 1, (list[i].serial >= target.serial) ? SLOTS'(1 << slot) : '0);

    // Records of younger groups, one cycle after another. The oldest of a
    // cycle takes the highest port in use, so that no other record on the
    // last port goes to the target's entry.
    lead = 3 + pattern[entry].size();
    next = 0;
    foreach (pattern[entry][t])
      for (int k = 0; k < pattern[entry][t]; k++) begin
        if (even && pattern[entry][t] < LSF_PORTS)
          on = CMP_PORTS - 2 - k;
        else
          on = CMP_PORTS - 1 - k;
        add_completion(younger[next], slot, 3 + t, DONE_LSU, on);
        next++;
      end
    add_completion(target, slot, lead, DONE_LSU, port);
    schedule[schedule.size()-1].record = record;
    for (int k = next; k < younger.size(); k++)
      add_completion(younger[k], slot, lead + pick(1, 4), DONE_PLAIN);
    add_completion(head_group, 7, lead + shift, DONE_PLAIN);
    drain();
    reg_load(REG_FAULT_LO);
    reg_load(REG_FAULT_HI);
  endtask

  task automatic full_queue_case(int slot, bit read_back);
    group_c head_group;
    group_c younger[$];

    head_group = new_group('1);
    allocate(head_group);
    for (int i = 0; i < 7; i++)
      younger.push_back(new_group('1));
    allocate_all(younger);
    finish_group(head_group, 0, 1, SLOTS'(1 << ((slot + 1) % SLOTS)));
    foreach (younger[i])
      finish_group(younger[i], 0, 1, SLOTS'(1 << slot));
    add_completion(younger[2], slot, 3, DONE_LSU, 9);
    add_completion(younger[3], slot, 3, DONE_LSU, 10);
    add_completion(younger[4], slot, 3, DONE_LSU, 11);
    add_completion(younger[5], slot, 4, DONE_LSU, 9);
    add_completion(younger[6], slot, 4, DONE_LSU, 11);
    add_completion(younger[1], slot, 5, DONE_LSU, 10);
    add_completion(younger[0], slot, 8, DONE_PLAIN);
    add_completion(head_group, (slot + 1) % SLOTS, 10, DONE_PLAIN);
    drain();
    if (read_back)
      read_faults();
  endtask

  task automatic test_overflow();
    group_c            head_group;
    group_c            younger[$];
    int                first;
    bit [RECORD_W-1:0] record;

    knobs = quiet_knobs();
    run(4);

    // three records a cycle for slot 4 over six cycles, youngest groups
    // first and the oldest of each cycle on the highest port
    for (int round = 0; round < 2; round++) begin
      younger.delete();
      head_group = new_group('1);
      allocate(head_group);
      for (int i = 0; i < 18; i++)
        younger.push_back(new_group('1));
      allocate_all(younger);
      finish_group(head_group, 0, 1, 8'b0000_0001);
      foreach (younger[i])
        finish_group(younger[i], 0, 1, 8'b0001_0000);
      for (int k = 0; k < 6; k++)
        for (int j = 0; j < 3; j++) begin
          first = 15 - 3 * k;
          add_completion(younger[first + j], 4, 3 + k, DONE_LSU,
                         (round == 0) ? CMP_PORTS - 1 - j : LSF_FIRST + j);
        end
      add_completion(head_group, 0, 14, DONE_PLAIN);
      drain();
      read_faults();
    end

    // the queue held full by four younger records, then one older record,
    // on every slot
    for (int slot = 0; slot < SLOTS; slot++)
      full_queue_case(slot, slot == 2);

    // overflow on one slot while the next slot takes the oldest stop
    younger.delete();
    head_group = new_group('1);
    allocate(head_group);
    for (int i = 0; i < 9; i++)
      younger.push_back(new_group('1));
    allocate_all(younger);
    finish_group(head_group, 0, 1, 8'b0000_0001);
    foreach (younger[i])
      finish_group(younger[i], 0, 1, 8'b0000_0110);
    add_completion(younger[0], 2, 3, DONE_LSU, 11);
    for (int k = 0; k < 3; k++)
      for (int j = 0; j < 3; j++)
        if (!(k == 0 && j == 0))
          add_completion(younger[8 - 3 * k - j], 1, 2 + k, DONE_LSU, LSF_FIRST + j);
    add_completion(younger[0], 1, 2, DONE_PLAIN);
    add_completion(head_group, 0, 12, DONE_PLAIN);
    drain();
    read_faults();

    // a record read back from each queue entry by the lookup and from the
    // macro, on every port and every slot, with each record bit seen at 0
    // and at 1
    for (int entry = 0; entry < DRAIN_ENTRIES; entry++) begin
      record = {$urandom(), $urandom()};
      for (int port = LSF_FIRST; port < CMP_PORTS; port++) begin
        if (port == CMP_PORTS - 1)
          record = {$urandom(), $urandom()};
        deep_record_case(entry, (port - LSF_FIRST) % (entry + 1) - 1, port, record, port % 2 == 1,
                         (entry + 2 * (port - LSF_FIRST)) % SLOTS);
        deep_record_case(entry, entry, port, ~record, port % 2 == 0,
                         (entry + 2 * (port - LSF_FIRST) + 1) % SLOTS);
        record = ~record;
      end
      for (int k = 0; k < 2; k++)
        deep_record_case(entry, entry - 1, LSF_FIRST + (entry + k) % LSF_PORTS, {$urandom(), $urandom()},
                         k == 1, (entry + 6 + k) % SLOTS);
    end
    deep_record_case(0, -3, LSF_FIRST, {$urandom(), $urandom()}, 0, pick(0, SLOTS - 1));
    deep_record_case(3, -2, CMP_PORTS - 1, {$urandom(), $urandom()}, 1, pick(0, SLOTS - 1));

    // drops in the edge of an older group's execution fault
    outside_drop_sweep();

    // records keep flowing on every slot for a long stretch
    knobs.auto_alloc    = 1;
    knobs.auto_complete = 1;
    knobs.latency_max   = 6;
    knobs.lsu_pct       = 35;
    run(600);
    drain();
    read_faults();
    audit();
    $display("INFO drain queues: %0d records queued, %0d dropped, fill at most %0d",
             model.queued, model.dropped, model.fill_max);
  endtask

  // ==========================================================================
  // Test: regport
  // ==========================================================================

  task automatic throttle_stream(int gap_cycles, int count);
    group_c list[$];
    reg_store(REG_THROTTLE, {8'($urandom()), 24'h0} | 32'(gap_cycles));
    reg_load(REG_THROTTLE);
    for (int i = 0; i < count; i++) begin
      list.push_back(new_group('1));
      list[i].manual = 1;
      offer(list[i]);
    end
    while (list[count-1].index < 0)
      step();
    foreach (list[i])
      finish_group(list[i], 0, 2);
    drain(count * (gap_cycles + 2) + 200);
  endtask

  task automatic test_regport();
    group_c list[$];
    bit     planned[$];
    group_c g;
    int     gaps[5] = '{6, 2, 9, 1, 0};

    knobs = quiet_knobs();
    run(4);

    // every address after reset, then writes to every address
    for (int a = 0; a < 16; a++)
      reg_load(REG_ADDR_W'(a));
    for (int a = 0; a < 16; a++) begin
      reg_store(REG_ADDR_W'(a), $urandom());
      reg_load(REG_ADDR_W'(a));
    end
    reg_store(REG_THROTTLE, 0);

    // occupancy and pointers with groups waiting
    for (int i = 0; i < 5; i++)
      list.push_back(new_group('1));
    allocate_all(list);
    audit();
    foreach (list[i])
      finish_group(list[i], 0, 3);
    drain();

    // a full ROB
    list.delete();
    for (int i = 0; i < GROUPS + 2; i++) begin
      list.push_back(new_group('1));
      list[i].manual = 1;
      offer(list[i]);
    end
    run(GROUPS + 10);
    reg_load(REG_STATUS);
    reg_load(REG_POINTERS);
    foreach (list[i]) begin
      planned.push_back(list[i].index >= 0);
      if (list[i].index >= 0)
        finish_group(list[i], 0, 3);
    end
    while (offer_q.size() > 0)
      step();
    foreach (list[i])
      if (!planned[i])
        finish_group(list[i], 0, 3);
    drain();
    audit();

    // throttle gaps, with a split inside one stream
    throttle_stream(1, 10);
    throttle_stream(3, 10);
    g = new_group('1);
    allocate(g);
    finish_group(g, 0, 1, 8'b0000_0010);
    add_completion(g, 1, 2, DONE_EXEC);
    throttle_stream(17, 6);
    throttle_stream(255, 2);
    reg_store(REG_THROTTLE, 0);

    // throttle writes while groups retire in every cycle
    knobs.auto_alloc    = 1;
    knobs.auto_complete = 1;
    knobs.latency_max   = 3;
    run(60);
    foreach (gaps[i]) begin
      reg_store(REG_THROTTLE, 32'(gaps[i]));
      run(80);
    end
    drain();

    // fault registers after each kind of stop
    stop_case('1, 3, DONE_EXEC, 5);
    stop_case('1, 6, DONE_LSU, 10);
    stop_case('1, 2, DONE_REFETCH, 7);
    stop_case('1, 0, DONE_BOTH, 11);
    audit();
    for (int a = 8; a < 16; a++)
      reg_load(REG_ADDR_W'(a));
  endtask

  // ==========================================================================
  // Test: collide
  // ==========================================================================

  task automatic multi_case(int ports[$], outcome_t outcomes[$], int slot);
    group_c g;
    g = new_group('1);
    allocate(g);
    finish_group(g, 0, 1, SLOTS'(1 << slot));
    foreach (ports[i])
      add_completion(g, slot, 3, outcomes[i], ports[i]);
    drain();
    read_faults();
  endtask

  task automatic flush_collision(int shift);
    group_c head_group;
    group_c younger[$];
    group_c reuse[$];
    int     decision;

    drain();
    head_group = new_group('1);
    allocate(head_group);
    for (int i = 0; i < 3; i++)
      younger.push_back(new_group('1));
    allocate_all(younger);
    finish_group(head_group, 0, 1, 8'b1111_1110);
    foreach (younger[i])
      finish_group(younger[i], 0, 1, 8'b0011_0000);
    run(3);

    decision = cycle + 3 + 2;
    add_completion(head_group, 1, 3, DONE_EXEC);

    // completions of flushed micro-ops in every cycle up to D+7
    for (int d = -1; d <= FLUSH_HOLD; d++)
      foreach (younger[i]) begin
        add_completion(younger[i], (d % 2 == 0) ? 4 : 5, decision + d - cycle,
                       (d % 3 == 0) ? DONE_LSU : (d % 3 == 1) ? DONE_EXEC : DONE_PLAIN,
                       ANY_PORT, 0, 1);
      end
    // completions of the split group's younger slots after the decision
    for (int s = 2; s < SLOTS; s++)
      add_completion(head_group, s, decision + shift - cycle, DONE_LSU, ANY_PORT, 0, 1);

    run_until(decision + 1);
    for (int i = 0; i < 4; i++) begin
      reuse.push_back(new_group('1));
      reuse[i].manual = 1;
      offer(reuse[i]);
    end
    while (reuse[3].index < 0)
      step();
    run(8);
    foreach (reuse[i])
      finish_group(reuse[i], 0, 2);
    drain();
    read_faults();
  endtask

  task automatic full_at_retire(bit split);
    group_c head_group;
    group_c extra;
    drain();
    head_group = new_group('1);
    allocate(head_group);
    finish_group(head_group, 0, 1, 8'b0010_0000);
    knobs.auto_complete = 1;
    for (int i = 0; i < GROUPS - 1; i++)
      offer(new_group('1));
    while (offer_q.size() > 0)
      step();
    extra = new_group('1);
    offer(extra);
    run(10);
    add_completion(head_group, 5, 0, split ? DONE_REFETCH : DONE_PLAIN);
    run(20);
    knobs.auto_complete = 0;
    drain();
  endtask

  // Stops on one slot of several groups in one cycle. The oldest group
  // takes the highest port and every lower port stops a younger group.
  task automatic stops_on_one_slot(int port, int slot);
    group_c target;
    group_c younger[$];

    drain();
    target = new_group('1);
    allocate(target);
    for (int k = 0; k < port; k++) begin
      younger.push_back(new_group('1));
      allocate(younger[k]);
    end
    finish_group(target, 0, 1, SLOTS'(1 << slot));
    foreach (younger[k])
      finish_group(younger[k], 0, 1, SLOTS'(1 << slot));
    run(3);
    add_completion(target, slot, 0, (port < LSF_FIRST && port % 2 == 0) ? DONE_EXEC : DONE_REFETCH, port);
    foreach (younger[k])
      add_completion(younger[k], slot, 0, (k < LSF_FIRST) ? DONE_EXEC : DONE_LSU, k);
    drain();
  endtask

  task automatic test_collide();
    group_c g;
    int     index;

    knobs = quiet_knobs();
    run(4);

    // several ports on one micro-op in one cycle
    multi_case('{2, 5}, '{DONE_PLAIN, DONE_EXEC}, 3);
    multi_case('{3, 7}, '{DONE_EXEC, DONE_EXEC}, 6);
    multi_case('{9, 10}, '{DONE_PLAIN, DONE_LSU}, 1);
    multi_case('{11, 10}, '{DONE_LSU, DONE_LSU}, 4);
    multi_case('{4, 9}, '{DONE_REFETCH, DONE_LSU}, 0);
    multi_case('{9, 2}, '{DONE_REFETCH, DONE_EXEC}, 7);
    multi_case('{0, 6, 11}, '{DONE_PLAIN, DONE_PLAIN, DONE_PLAIN}, 2);
    multi_case('{8, 1, 10}, '{DONE_LSU, DONE_PLAIN, DONE_REFETCH}, 5);
    multi_case('{9, 10, 11}, '{DONE_LSU, DONE_LSU, DONE_LSU}, 3);
    for (int i = 0; i < 12; i++)
      multi_case('{pick(0, 5), pick(6, 11)}, '{any_outcome(), any_outcome()}, pick(0, SLOTS - 1));

    // stops of different groups on one slot in one cycle
    for (int port = 1; port < CMP_PORTS; port++)
      for (int slot = 0; slot < SLOTS; slot++)
        stops_on_one_slot(port, slot);

    // a micro-op already done
    g = new_group('1);
    allocate(g);
    finish_group(g, 0, 1, 8'b0000_1000);
    add_completion(g, 3, 1, DONE_PLAIN);
    add_completion(g, 3, 3, DONE_EXEC, ANY_PORT, 0);
    add_completion(g, 3, 4, DONE_LSU, ANY_PORT, 0);
    drain();

    // slots not live and groups not allocated
    g = new_group(8'b0101_0101);
    allocate(g);
    for (int s = 1; s < SLOTS; s += 2)
      add_completion(g, s, 1, (s == 1) ? DONE_EXEC : (s == 3) ? DONE_LSU : DONE_REFETCH, ANY_PORT, 0, 1);
    for (int i = 0; i < 6; i++) begin
      index = wrap(g.index + 10 + 7 * i);
      add_raw(index, pick(0, SLOTS - 1), 1 + i, (i % 2) ? DONE_LSU : DONE_EXEC);
    end
    finish_group(g, 4, 6);
    drain();
    lap_full_to(wrap(g.index + 60));

    // a completion and a flush in one cycle
    for (int shift = 0; shift <= 2; shift++)
      flush_collision(shift);

    // allocation at full in the cycle of a retire
    full_at_retire(0);
    full_at_retire(1);
    audit();
  endtask

  // ==========================================================================
  // Tests: resets
  // ==========================================================================

  task automatic three_waiting(output group_c list[$]);
    list.delete();
    drain();
    for (int i = 0; i < 3; i++)
      list.push_back(new_group('1));
    allocate_all(list);
  endtask

  task automatic reset_mid_traffic(bit core, bit register);
    knobs = traffic_knobs();
    for (int i = 0; i < 3; i++) begin
      run(pick(80, 200));
      reg_post(0, REG_STATUS);
      reg_post(1, REG_THROTTLE, 0);
      run(pick(0, 6));
      if (register) begin
        reg_reset_kick = 1;
        reg_post(0, REG_THROTTLE);
      end
      if (core)
        core_reset_wait();
      else
        run(60);
      reg_wait();
      run(pick(20, 60));
    end
    drain();
    knobs = quiet_knobs();
    audit();
  endtask

  task automatic phase_loop(bit core, bit register);
    group_c waiting[$];
    int     length;

    knobs = quiet_knobs();
    reg_load(REG_STATUS);
    length = reg_last_length + 2;
    for (int phase = 0; phase <= length; phase++)
      for (int kind = 0; kind < 2; kind++) begin
        waiting.delete();
        if (core)
          three_waiting(waiting);
        if (kind == 0)
          reg_post(1, REG_THROTTLE, 32'(phase + 1), register ? phase : -1, core ? phase : -1);
        else
          reg_post(0, REG_STATUS, 0, register ? phase : -1, core ? phase : -1);
        reg_post(0, REG_THROTTLE);
        reg_wait();
        run(40);
        reg_wait();
        foreach (waiting[i])
          if (!waiting[i].flushed && !waiting[i].finished)
            finish_group(waiting[i], 0, 2);
        reg_store(REG_THROTTLE, 0);
        drain();
      end
  endtask

  // Core reset with every index allocated and complete, then a probe on
  // every index. The throttle holds the head so that the ROB stays full.
  task automatic reset_full_rob();
    group_c g;
    knobs_t saved;

    drain();
    reg_store(REG_THROTTLE, 255);
    saved = knobs;
    knobs.auto_complete = 1;
    knobs.latency_max   = 2;
    for (int i = 0; i < GROUPS + 1; i++)
      offer(new_group('1));
    while (offer_q.size() > 0)
      step();
    run(8);
    knobs = saved;
    if (model.count != GROUPS)
      fail($sformatf("occupancy %0d before the reset, expected %0d", model.count, GROUPS));

    core_reset_wait();
    g = new_group('1);
    probe(g, 0);
    drain();
    for (int i = 0; i < GROUPS; i++) begin
      g = new_group('1);
      probe(g, 0);
    end
    drain();
  endtask

  // Time from the release of a core reset started in this cycle to the
  // next reg_clk edge
  function automatic realtime release_lead();
    realtime due;
    due = $realtime - period_ns / 4.0 + release_span - reg_edge;
    return reg_period_ns * $ceil(due / reg_period_ns) - due;
  endfunction

  // An access acknowledged just before a core reset, with reg_req held
  // after reg_ack. The handshake ends by reg_req or by a reg_clk reset at
  // the reg_clk edge drop from the core domain's release, and a read of
  // THROTTLE follows at once. The release comes lead ns to lead ns plus
  // one core cycle ahead of a reg_clk edge.
  task automatic held_ack_case(bit write, real lead, int drop, bit by_reset);
    int      stop_at;
    int      offset;
    realtime ahead;

    if (release_span <= 0.0)
      fail("no earlier core reset to time a held acknowledge from");
    if (!write)
      reg_store(REG_THROTTLE, 32'h5a);
    read_after_reset = 0;
    hold_next        = 1;
    hold_drop        = drop;
    hold_by_reset    = by_reset;
    hold_follow      = !by_reset;
    reg_post(write, REG_THROTTLE, 32'h5a);
    stop_at = cycle + 400;
    while (reg_state != REG_HOLD && cycle < stop_at)
      step();
    if (reg_state != REG_HOLD)
      fail("the access to be held was not acknowledged");

    // rst_n falls one to two reg_clk cycles after the acknowledge
    run(5);
    stop_at = cycle + 8;
    while ((release_lead() < lead || release_lead() >= lead + period_ns) && cycle < stop_at)
      step();
    if (cycle >= stop_at)
      fail($sformatf("no core cycle puts the release %.2f ns ahead of a reg_clk edge", lead));

    reg_post(0, REG_THROTTLE);
    core_reset_wait();
    reg_wait();
    read_after_reset = 1;
    if (reg_last_rdata != 0)
      fail($sformatf("THROTTLE read after a held acknowledge and a core reset gave %h, expected 0",
                     reg_last_rdata));

    // edge and phase as measured
    offset = int'($floor((hold_drop_edge - release_edge) / reg_period_ns));
    ahead  = hold_drop_edge - offset * reg_period_ns - release_edge;
    if (offset != drop)
      fail($sformatf("held handshake ended at reg_clk edge %0d from the release, planned %0d", offset, drop));
    if (ahead < lead - 0.002 || ahead > lead + period_ns + 0.002)
      fail($sformatf("release %.3f ns ahead of a reg_clk edge, planned %.2f ns", ahead, lead));
    run(12);
  endtask

  // The handshake ends at each reg_clk edge from four before the core
  // domain's release to four after it, with the release at one or more
  // phases of the reg_clk cycle
  task automatic held_ack_sweep(bit by_reset, int phases);
    string ended_by;

    for (int phase = 0; phase < phases; phase++)
      for (int drop = -4; drop <= 4; drop++)
        held_ack_case(0, 0.2 + 1.7 * phase, drop, by_reset);
    ended_by = by_reset ? "a reg_clk reset" : "reg_req";
    $display("INFO held acknowledge ended by %s at reg_clk edges -4 to 4 from the release, %0d phases",
             ended_by, phases);
  endtask

  task automatic test_reset_core();
    knobs = quiet_knobs();
    run(4);
    reset_mid_traffic(1, 0);
    phase_loop(1, 0);

    // an acknowledge held across a core reset, then a sweep of its end
    held_ack_case(0, 2.0, 12, 0);
    held_ack_case(1, 2.0, 12, 0);
    held_ack_sweep(0, 3);
    reset_full_rob();

    // a request raised while the core domain is in reset
    read_after_reset = 0;
    core_reset_kick  = 1;
    run(3);
    reg_post(0, REG_POINTERS);
    reg_post(1, REG_THROTTLE, 5);
    reg_post(0, REG_THROTTLE);
    reg_wait();
    reg_store(REG_THROTTLE, 0);
    read_after_reset = 1;
    drain();
    audit();
  endtask

  task automatic test_reset_reg();
    knobs = quiet_knobs();
    run(4);
    reset_mid_traffic(0, 1);
    phase_loop(0, 1);

    // a request raised while the reg_clk domain is in reset
    reg_req_in_reset = 1;
    reg_reset_kick   = 1;
    run(4);
    reg_post(0, REG_STATUS);
    reg_wait();
    reg_req_in_reset = 0;
    drain();
    audit();
  endtask

  task automatic test_reset_both();
    knobs = quiet_knobs();
    run(4);
    reset_mid_traffic(1, 1);
    phase_loop(1, 1);
    held_ack_sweep(1, 1);

    // one reset inside the other
    knobs = traffic_knobs();
    run(100);
    core_reset_kick = 1;
    run(10);
    reg_reset_kick = 1;
    reg_post(0, REG_STATUS);
    run(80);
    reg_reset_kick = 1;
    run(3);
    core_reset_wait();
    reg_wait();
    run(100);
    drain();
    knobs = quiet_knobs();
    audit();
  endtask

  // ==========================================================================
  // Test: random
  // ==========================================================================

  function automatic knobs_t random_knobs();
    knobs_t k;
    k = quiet_knobs();
    k.auto_alloc       = 1;
    k.auto_complete    = 1;
    k.alloc_pct        = chance(50) ? 100 : pick(20, 90);
    k.zero_live_pct    = chance(60) ? 0 : pick(1, 15);
    k.partial_live_pct = pick(0, 60);
    k.latency_max      = pick(1, 14);
    k.long_pct         = chance(70) ? 0 : pick(1, 6);
    k.long_latency     = pick(15, 90);
    k.exec_pct         = pick(0, 3);
    k.lsu_pct          = chance(20) ? pick(10, 40) : pick(0, 3);
    k.refetch_pct      = pick(0, 3);
    k.both_pct         = pick(0, 2);
    k.multi_pct        = pick(0, 12);
    k.repeat_pct       = pick(0, 10);
    k.stray_pct        = pick(0, 10);
    k.noise_pct        = pick(0, 25);
    return k;
  endfunction

  task automatic test_random();
    int     core_episode;
    int     reg_episode;
    group_c head_group;

    run(4);
    core_episode = pick(3, 10);
    reg_episode  = pick(3, 10);
    for (int episode = 0; episode < 14; episode++) begin
      knobs = random_knobs();

      // hold the head for a while so that the ROB fills
      if (chance(25)) begin
        drain();
        head_group = new_group('1);
        allocate(head_group);
        finish_group(head_group, 0, 2, 8'b0000_0001);
        add_completion(head_group, 0, pick(60, 160), roll_outcome());
      end

      for (int part = 0; part < 4; part++) begin
        run(pick(40, 120));
        if (chance(60))
          reg_post(0, REG_ADDR_W'(pick(0, 15)));
        if (knobs.zero_live_pct == 0 && chance(30)) begin
          reg_post(1, REG_THROTTLE, 32'(chance(50) ? 0 : pick(1, 6)));
          reg_wait();
        end
      end
      if (episode == core_episode)
        core_reset_wait();
      if (episode == reg_episode) begin
        reg_reset_kick = 1;
        reg_post(0, REG_THROTTLE);
        reg_wait();
      end
      // a throttle write may not meet a group without live slots at the head
      if (knobs.zero_live_pct != 0 || chance(30)) begin
        knobs.auto_alloc = 0;
        drain();
        reg_store(REG_THROTTLE, 0);
      end
    end
    knobs = quiet_knobs();
    drain();
    reg_store(REG_THROTTLE, 0);
    audit();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    int stop_at;
    finishing        = 1;
    knobs.auto_alloc = 0;
    offer_q.delete();
    schedule.delete();
    stop_at = cycle + 400;
    while ((read_checks.size() > 0 || reg_state != REG_IDLE || reg_queue.size() > 0) &&
           cycle < stop_at && errors + model.errors < ERROR_LIMIT)
      tick();
    $display("INFO %s: %0d cycles, %0d commits, %0d splits, %0d silent retires, %0d discarded, %0d core resets, %0d register transfers (%0d cut by a reset)",
             test_name, cycle, model.commits, model.splits, model.silent, model.discarded,
             model.reset_count - 1, reg_transfers, reg_aborted);
    $display("INFO core domain released %0d cycles after rst_n rose", model.release_latency);
    model.report_entries(test_name);
    if (errors == 0 && model.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("INFO %0d bench errors, %0d model errors", errors, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    model = new();
    knobs = quiet_knobs();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));

    @(posedge clk);
    #(period_ns / 4.0);
    while (core_mode != CORE_RUN && cycle < 400)
      step();
    if (core_mode != CORE_RUN)
      fail("core domain not released after the first reset");

    case (test_name)
      "workload":   test_workload();
      "stops":      test_stops();
      "reuse":      test_reuse();
      "flush":      test_flush();
      "overflow":   test_overflow();
      "regport":    test_regport();
      "collide":    test_collide();
      "reset_core": test_reset_core();
      "reset_reg":  test_reset_reg();
      "reset_both": test_reset_both();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    reg_wait();
    finish_run();
  end

endmodule
