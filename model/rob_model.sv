// ----------------------------------------------------------------------------
// rob_model.sv
// Reference model and scoreboard of the reorder buffer
// ----------------------------------------------------------------------------

package rob_model_pkg;

  import rob_pkg::*;

  // ==========================================================================
  // Port records
  // ==========================================================================

  localparam int HEADER_LSB = SLOTS * PAYLOAD_W;

  typedef struct packed {
    bit                          rst_n;
    bit                          accepted;
    int                          serial;
    bit [ALLOC_W-1:0]            alloc_data;
    bit [CMP_PORTS-1:0]          cmp_valid;
    bit [CMP_PORTS*CMP_W-1:0]    cmp_data;
    bit [LSF_PORTS*RECORD_W-1:0] lsf_record;
  } port_in_t;

  typedef struct packed {
    bit                          alloc_ready;
    bit [IDX_W-1:0]              alloc_id;
    bit [SLOTS-1:0]              commit_mask;
    bit [CKPT_W-1:0]             commit_checkpoint;
    bit [SLOTS*MAP_W-1:0]        commit_mapping;
    bit                          flush_valid;
    bit [REDIRECT_W-1:0]         flush_redirect;
  } port_out_t;

  typedef bit [7:0][REG_DATA_W-1:0] reg_snapshot_t;

  typedef struct {
    int fall;
    int rise;
    int freed;
  } reset_span_t;

  typedef enum int {RETIRE_NONE, RETIRE_COMMIT, RETIRE_SPLIT} retire_t;

  // ==========================================================================
  // Timing constants, in core_clk cycles
  // ==========================================================================

  localparam int RING         = 16;
  localparam int DRAIN_DEPTH  = 4;
  localparam int RESET_SETTLE = 12;
  localparam int REG_SLACK    = 4;
  localparam int NEVER        = 32'h3fff_ffff;
  localparam int LONG_AGO     = -100000;
  localparam int ENTRY_OFFSETS = 8;

  // ==========================================================================
  // Field access
  // ==========================================================================

  function automatic bit [MAP_W-1:0] slot_mapping(bit [ALLOC_W-1:0] data, int slot);
    return data[slot*PAYLOAD_W + MAP_LSB +: MAP_W];
  endfunction

  function automatic bit [PCOFF_W-1:0] slot_pc_offset(bit [ALLOC_W-1:0] data, int slot);
    return data[slot*PAYLOAD_W + PCOFF_LSB +: PCOFF_W];
  endfunction

  function automatic bit [PC_W-1:0] group_pc_base(bit [ALLOC_W-1:0] data);
    return data[HEADER_LSB + PC_LSB +: PC_W];
  endfunction

  function automatic bit [SLOTS-1:0] group_live(bit [ALLOC_W-1:0] data);
    return data[HEADER_LSB + LIVE_LSB +: SLOTS];
  endfunction

  function automatic bit [CKPT_W-1:0] group_checkpoint(bit [ALLOC_W-1:0] data);
    return data[HEADER_LSB + CKPT_LSB +: CKPT_W];
  endfunction

  function automatic bit [CMP_W-1:0] port_word(bit [CMP_PORTS*CMP_W-1:0] data, int port);
    return data[port*CMP_W +: CMP_W];
  endfunction

  function automatic bit [RECORD_W-1:0] port_record(bit [LSF_PORTS*RECORD_W-1:0] data, int port);
    return data[(port-LSF_FIRST)*RECORD_W +: RECORD_W];
  endfunction

  function automatic int wrap(int value);
    return ((value % GROUPS) + GROUPS) % GROUPS;
  endfunction

  function automatic int ring_slot(int cycle);
    return ((cycle % RING) + RING) % RING;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class rob_model;

    int errors;
    int processed;

    port_in_t      in_hist[$];
    port_out_t     out_hist[$];
    reg_snapshot_t reg_hist[$];
    reg_snapshot_t reg_alt[int];
    reset_span_t   resets[$];

    // pointers
    int head;
    int tail;
    int count;
    bit head_phase;
    bit tail_phase;

    // slot status by group index
    bit                st_valid  [GROUPS];
    bit [SLOTS-1:0]    st_live   [GROUPS];
    bit [SLOTS-1:0]    st_done   [GROUPS];
    bit [1:0]          st_kind   [GROUPS][SLOTS];
    bit [7:0]          st_code   [GROUPS][SLOTS];
    bit [ADDR_W-1:0]   st_addr   [GROUPS][SLOTS];
    bit [ALLOC_W-1:0]  st_data   [GROUPS];
    int                st_serial [GROUPS];

    // drain queues, one a slice, and the records landed in front of them
    int                dq_count  [SLOTS];
    int                dq_group  [SLOTS][DRAIN_DEPTH];
    int                dq_port   [SLOTS][DRAIN_DEPTH];
    int                land_count [SLOTS];
    int                land_group [SLOTS][LSF_PORTS];
    int                land_port  [SLOTS][LSF_PORTS];

    // fault words of the macros, and the edge at which each group entered
    // the window; a word keeps its record across allocation and reset
    int                word_edge    [GROUPS][SLOTS];
    int                word_port    [GROUPS][SLOTS];
    bit                word_flushed [GROUPS][SLOTS];
    bit                word_after_flush [GROUPS][SLOTS];
    int                enter_edge   [GROUPS];

    // splits on a record read from the fault macro at window entry
    int                entry_cases [SLOTS][LSF_PORTS][ENTRY_OFFSETS+1][2];
    bit                entry_index [SLOTS][GROUPS];

    // decisions and acceptances by cycle
    retire_t           dec_kind        [RING];
    int                dec_group       [RING];
    int                dec_flush_first [RING];
    int                dec_flush_count [RING];
    bit                acc_kept        [RING];
    int                acc_index       [RING];
    int                acc_serial      [RING];
    bit [ALLOC_W-1:0]  acc_data        [RING];
    int                head_at         [RING];

    // throttle
    bit [7:0] gap;
    bit [7:0] thr_reg;
    bit       thr_active;
    bit       thr_switched;
    bit       thr_lost;
    int       thr_lo;
    int       thr_hi;
    bit [7:0] thr_old;
    bit [7:0] thr_new;
    int       last_retire;
    int       holdoff_last;
    bit       exp_ready;

    // registers
    bit [31:0] retired;
    bit [31:0] flushes;
    bit [31:0] fault_info;
    bit [31:0] fault_lo;
    bit [31:0] fault_hi;

    // core reset
    bit released;
    bit in_reset;
    bit cut;
    int fall;
    int rise;
    int release_latency;

    // statistics
    int commits;
    int splits;
    int silent;
    int discarded;
    int queued;
    int dropped;
    int fill_max;
    int reset_count;

    function new();
      errors          = 0;
      processed       = -1;
      released        = 0;
      in_reset        = 1;
      cut             = 1;
      fall            = 0;
      rise            = -1;
      release_latency = -1;
      commits         = 0;
      splits          = 0;
      silent          = 0;
      discarded       = 0;
      queued          = 0;
      dropped         = 0;
      fill_max        = 0;
      reset_count     = 0;
      thr_active      = 0;
      thr_lost        = 0;
      resets.push_back('{0, -1, -1});
      for (int g = 0; g < GROUPS; g++) begin
        enter_edge[g] = -1;
        for (int s = 0; s < SLOTS; s++) begin
          word_edge[g][s]        = -1;
          word_port[g][s]        = -1;
          word_flushed[g][s]     = 0;
          word_after_flush[g][s] = 0;
          entry_index[s][g]      = 0;
        end
      end
      foreach (entry_cases[s, j, o, f])
        entry_cases[s][j][o][f] = 0;
      init_state();
      reg_hist.push_back(snapshot());
    endfunction

    function void error(string message);
      errors++;
      if (errors <= 40)
        $display("ERROR model, cycle %0d: %s", processed, message);
    endfunction

    // ========================================================================
    // State
    // ========================================================================

    function void clear_group(int g);
      st_valid[g] = 0;
      st_live[g]  = '0;
      st_done[g]  = '0;
      for (int s = 0; s < SLOTS; s++) begin
        st_kind[g][s] = KIND_NONE;
        st_code[g][s] = '0;
        st_addr[g][s] = '0;
      end
    endfunction

    function void write_group(int g, bit [ALLOC_W-1:0] data, int serial);
      clear_group(g);
      enter_edge[g] = -1;
      for (int s = 0; s < SLOTS; s++)
        word_edge[g][s] = -1;
      st_valid[g]  = 1;
      st_live[g]   = group_live(data);
      st_data[g]   = data;
      st_serial[g] = serial;
    endfunction

    function void init_state();
      head         = 0;
      tail         = 0;
      count        = 0;
      head_phase   = 0;
      tail_phase   = 0;
      gap          = 0;
      thr_reg      = 0;
      last_retire  = LONG_AGO;
      holdoff_last = LONG_AGO;
      exp_ready    = 1;
      retired      = 0;
      flushes      = 0;
      fault_info   = 0;
      fault_lo     = 0;
      fault_hi     = 0;
      for (int g = 0; g < GROUPS; g++) begin
        clear_group(g);
        st_data[g]   = '0;
        st_serial[g] = -1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        dq_count[s]   = 0;
        land_count[s] = 0;
      end
      for (int r = 0; r < RING; r++) begin
        dec_kind[r]        = RETIRE_NONE;
        dec_group[r]       = 0;
        dec_flush_first[r] = 0;
        dec_flush_count[r] = 0;
        acc_kept[r]        = 0;
        acc_index[r]       = 0;
        acc_serial[r]      = -1;
        acc_data[r]        = '0;
        head_at[r]         = 0;
      end
    endfunction

    function reg_snapshot_t snapshot();
      reg_snapshot_t r;
      r = '0;
      r[REG_STATUS][7:0]      = 8'(count);
      r[REG_STATUS][8]        = count == 0;
      r[REG_STATUS][9]        = count == GROUPS;
      r[REG_STATUS][23:16]    = 8'(GROUPS);
      r[REG_THROTTLE][7:0]    = thr_reg;
      r[REG_POINTERS][6:0]    = 7'(head);
      r[REG_POINTERS][7]      = head_phase;
      r[REG_POINTERS][14:8]   = 7'(tail);
      r[REG_POINTERS][15]     = tail_phase;
      r[REG_RETIRED]          = retired;
      r[REG_FLUSHES]          = flushes;
      r[REG_FAULT_INFO]       = fault_info;
      r[REG_FAULT_LO]         = fault_lo;
      r[REG_FAULT_HI]         = fault_hi;
      return r;
    endfunction

    // ========================================================================
    // Cycle input
    // ========================================================================

    // The model runs three cycles behind the bench, so that the commit port
    // of a decision's cycle D+3 is known when cycle D is taken.
    function void push(int cycle, port_in_t sent, port_out_t seen);
      if (in_hist.size() != cycle)
        error($sformatf("bench pushed cycle %0d out of order", cycle));
      in_hist.push_back(sent);
      out_hist.push_back(seen);
      if (cycle >= 3)
        process(cycle - 3);
    endfunction

    function void process(int n);
      port_in_t  sent;
      port_out_t seen;
      port_out_t seen_late;
      retire_t   kind;
      int        slot;
      bit        quiet;
      string     why;

      sent      = in_hist[n];
      seen      = out_hist[n];
      seen_late = out_hist[n+3];
      processed = n;
      head_at[ring_slot(n)] = head;

      track_reset(n, sent, seen);
      check_handshake(n, seen);

      if (thr_active && n > thr_hi) begin
        gap        = thr_new;
        thr_active = 0;
      end

      kind = RETIRE_NONE;
      slot = SLOTS;
      if (released && !cut) begin
        kind  = decide(n, seen_late, slot);
        quiet = seen_late.commit_mask == '0 && !seen_late.flush_valid;
        if (!retire_matches(kind, slot, seen_late, why)) begin
          if (in_reset && n >= fall && quiet)
            cut = 1;
          else
            error($sformatf("decision of cycle %0d, at the ports in cycle %0d: %s", n, n + 3, why));
        end
      end

      if (released && !cut)
        step_edge(n, sent, kind, slot);

      reg_hist.push_back(snapshot());
    endfunction

    // ========================================================================
    // Core reset
    // ========================================================================

    function void track_reset(int n, port_in_t sent, port_out_t seen);
      if (!sent.rst_n && !in_reset) begin
        in_reset = 1;
        fall     = n;
        rise     = -1;
        resets.push_back('{n, -1, -1});
      end

      if (in_reset && sent.rst_n && rise < 0) begin
        rise = n;
        resets[resets.size()-1].rise = n;
      end

      if (in_reset && n >= fall + RESET_SETTLE - 3)
        cut = 1;

      if (in_reset && rise >= 0 && seen.alloc_ready) begin
        if (release_latency < 0)
          release_latency = n - rise;
        else if (n - rise != release_latency)
          error($sformatf("release %0d cycles after rst_n rose, earlier %0d", n - rise, release_latency));
        resets[resets.size()-1].freed = n;
        in_reset = 0;
        cut      = 0;
        released = 1;
        reset_count++;
        if (thr_active && thr_hi >= n) begin
          thr_old      = 0;
          thr_switched = 0;
        end else
          thr_active = 0;
        init_state();
        reg_hist[n] = snapshot();
      end
    endfunction

    function void check_handshake(int n, port_out_t seen);
      if (in_reset) begin
        if (n >= fall + RESET_SETTLE &&
            (seen.alloc_ready || seen.alloc_id != '0 || seen.commit_mask != '0 || seen.flush_valid))
          error($sformatf("outputs not low during the core reset: ready %0b id %0d mask %h flush %0b",
                          seen.alloc_ready, seen.alloc_id, seen.commit_mask, seen.flush_valid));
      end else if (released) begin
        if (seen.alloc_ready != exp_ready)
          error($sformatf("alloc_ready is %0b, expected %0b (occupancy %0d, hold-off to %0d)",
                          seen.alloc_ready, exp_ready, count, holdoff_last));
        if (seen.alloc_ready && seen.alloc_id != IDX_W'(tail))
          error($sformatf("alloc_id is %0d, expected %0d", seen.alloc_id, tail));
      end
    endfunction

    // ========================================================================
    // Retire decision
    // ========================================================================

    function retire_t decide(int n, port_out_t seen_late, output int slot);
      retire_t want;
      int      since;
      bit      ready;
      bit      stop;
      bit      ok_old;
      bit      ok_new;
      bit      ok;
      bit      visible;

      slot = SLOTS;
      if (count == 0 || !st_valid[head] || n <= holdoff_last)
        return RETIRE_NONE;

      want = RETIRE_COMMIT;
      for (int s = 0; s < SLOTS; s++) begin
        ready = !st_live[head][s] || st_done[head][s];
        stop  = st_done[head][s] && st_kind[head][s] != KIND_NONE;
        if (!ready || stop) begin
          slot = s;
          want = stop ? RETIRE_SPLIT : RETIRE_NONE;
          break;
        end
      end
      if (want == RETIRE_NONE)
        return RETIRE_NONE;

      since = n - last_retire - 1;
      if (!thr_active || n < thr_lo)
        return (since >= int'(gap)) ? want : RETIRE_NONE;

      // A throttle write is performed at an unknown cycle of its transfer.
      // Until the ports show the new gap, either value is accepted.
      ok_old = since >= int'(thr_old);
      ok_new = since >= int'(thr_new);
      if (thr_switched)
        ok = ok_new;
      else if (ok_old == ok_new)
        ok = ok_old;
      else begin
        visible = seen_late.commit_mask != '0 || seen_late.flush_valid;
        if (want == RETIRE_COMMIT && st_live[head] == '0) begin
          error("a group without live slots reached the head during a throttle write");
          ok = ok_old;
        end else begin
          ok = visible;
          if (visible != ok_old)
            thr_switched = 1;
        end
      end
      return ok ? want : RETIRE_NONE;
    endfunction

    function bit retire_matches(retire_t kind, int slot, port_out_t seen, output string why);
      bit [SLOTS-1:0]      mask;
      bit [ALLOC_W-1:0]    data;
      bit [REDIRECT_W-1:0] redirect;
      int                  g;

      why  = "";
      g    = head;
      data = st_data[g];
      mask = '0;
      if (kind == RETIRE_COMMIT)
        mask = st_live[g];
      if (kind == RETIRE_SPLIT)
        mask = st_live[g] & SLOTS'((1 << slot) - 1);

      if (seen.commit_mask != mask) begin
        why = $sformatf("commit_mask %h, expected %h (group %0d)", seen.commit_mask, mask, g);
        return 0;
      end
      if (mask != '0 && seen.commit_checkpoint != group_checkpoint(data)) begin
        why = $sformatf("commit_checkpoint %h, expected %h (group %0d)",
                        seen.commit_checkpoint, group_checkpoint(data), g);
        return 0;
      end
      for (int s = 0; s < SLOTS; s++)
        if (mask[s] && seen.commit_mapping[s*MAP_W +: MAP_W] != slot_mapping(data, s)) begin
          why = $sformatf("mapping of slot %0d is %h, expected %h (group %0d)",
                          s, seen.commit_mapping[s*MAP_W +: MAP_W], slot_mapping(data, s), g);
          return 0;
        end

      if (seen.flush_valid != (kind == RETIRE_SPLIT)) begin
        why = $sformatf("flush_valid %0b, expected %0b (group %0d)", seen.flush_valid, kind == RETIRE_SPLIT, g);
        return 0;
      end
      if (kind == RETIRE_SPLIT) begin
        redirect = '0;
        redirect[RD_PC_LSB +: PC_W]       = group_pc_base(data) + PC_W'(slot_pc_offset(data, slot));
        redirect[RD_CAUSE_LSB +: CAUSE_W] = {st_kind[g][slot], st_code[g][slot]};
        redirect[RD_CKPT_LSB +: CKPT_W]   = group_checkpoint(data);
        if (seen.flush_redirect != redirect) begin
          why = $sformatf("redirect %h, expected %h (group %0d, slot %0d)", seen.flush_redirect, redirect, g, slot);
          return 0;
        end
      end
      return 1;
    endfunction

    // ========================================================================
    // Edge n+1
    // ========================================================================

    function void step_edge(int n, port_in_t sent, retire_t kind, int slot);
      int old_tail;
      bit old_phase;
      int old_count;

      old_tail  = tail;
      old_phase = tail_phase;
      old_count = count;
      retire_pointers(n, kind, slot);
      accept(n, sent, kind);
      slice_edge(n);
      exp_ready = (n + 1 > holdoff_last) && kind != RETIRE_SPLIT && count < GROUPS;

      // The tail of a split is set one edge after the head, so in cycle D+1
      // STATUS and POINTERS may still count the old tail and a group
      // accepted in cycle D.
      if (kind == RETIRE_SPLIT) begin
        if (sent.accepted) begin
          old_tail++;
          old_count++;
          if (old_tail == GROUPS) begin
            old_tail  = 0;
            old_phase = !old_phase;
          end
        end
        old_count--;
        reg_alt[n+1] = snapshot();
        reg_alt[n+1][REG_STATUS][7:0]    = 8'(old_count);
        reg_alt[n+1][REG_STATUS][8]      = old_count == 0;
        reg_alt[n+1][REG_STATUS][9]      = old_count == GROUPS;
        reg_alt[n+1][REG_POINTERS][14:8] = 7'(old_tail);
        reg_alt[n+1][REG_POINTERS][15]   = old_phase;
      end
    endfunction

    function void advance_head();
      head = head + 1;
      if (head == GROUPS) begin
        head       = 0;
        head_phase = !head_phase;
      end
    endfunction

    function void retire_pointers(int n, retire_t kind, int slot);
      int       r;
      int       g;
      bit [9:0] cause;

      r = ring_slot(n);
      g = head;
      dec_kind[r]        = kind;
      dec_group[r]       = g;
      dec_flush_first[r] = 0;
      dec_flush_count[r] = 0;
      if (kind == RETIRE_NONE)
        return;

      retired++;
      last_retire = n;
      enter_edge[wrap(g + 3)] = n + 3;
      if (kind == RETIRE_SPLIT) begin
        count_entry(g, slot);
        cause = {st_kind[g][slot], st_code[g][slot]};
        dec_flush_first[r] = wrap(g + 1);
        dec_flush_count[r] = count - 1;
        flushes++;
        fault_info        = '0;
        fault_info[9:0]   = cause;
        fault_info[14:12] = 3'(slot);
        fault_info[22:16] = 7'(g);
        fault_info[31]    = 1'b1;
        fault_lo          = st_kind[g][slot] == KIND_LSF ? st_addr[g][slot][31:0] : '0;
        fault_hi          = st_kind[g][slot] == KIND_LSF ? 32'(st_addr[g][slot][ADDR_W-1:32]) : '0;
        holdoff_last      = n + FLUSH_HOLD;
        advance_head();
        tail       = head;
        tail_phase = head_phase;
        count      = 0;
        splits++;
      end else begin
        advance_head();
        count--;
        if (st_live[g] == '0)
          silent++;
        else
          commits++;
      end
    endfunction

    function void accept(int n, port_in_t sent, retire_t kind);
      int r;

      r = ring_slot(n);
      acc_kept[r] = 0;
      if (!sent.accepted)
        return;
      if (kind == RETIRE_SPLIT) begin
        discarded++;
        return;
      end
      if (count >= GROUPS) begin
        error("group accepted while the ROB is full");
        return;
      end
      acc_kept[r]   = 1;
      acc_index[r]  = tail;
      acc_serial[r] = sent.serial;
      acc_data[r]   = sent.alloc_data;
      tail = tail + 1;
      if (tail == GROUPS) begin
        tail       = 0;
        tail_phase = !tail_phase;
      end
      count++;
    endfunction

    function bit flushed_by(int r, int g);
      return dec_kind[r] == RETIRE_SPLIT && wrap(g - dec_flush_first[r]) < dec_flush_count[r];
    endfunction

    // A retired group is cleared, and its queue entries killed, at the
    // edge after the slice's head copy steps past it, which is D+3.
    function bit retire_cleared(int r, int g);
      return dec_kind[r] != RETIRE_NONE && dec_group[r] == g;
    endfunction

    function void slice_edge(int n);
      int r2;
      int kept;

      r2 = ring_slot(n - 2);

      // drain queues: write the oldest entry, kill cleared groups, then
      // take the records ranked in the cycle before
      for (int s = 0; s < SLOTS; s++) begin
        if (dq_count[s] > 0)
          write_word(dq_group[s][0], s, dq_port[s][0], n + 1);
        kept = 0;
        for (int e = 1; e < dq_count[s]; e++) begin
          if (retire_cleared(r2, dq_group[s][e]) || flushed_by(r2, dq_group[s][e]))
            continue;
          dq_group[s][kept] = dq_group[s][e];
          dq_port[s][kept]  = dq_port[s][e];
          kept++;
        end
        for (int a = 0; a < land_count[s]; a++)
          if (!flushed_by(r2, land_group[s][a]) && kept < DRAIN_DEPTH) begin
            dq_group[s][kept] = land_group[s][a];
            dq_port[s][kept]  = land_port[s][a];
            kept++;
          end
        dq_count[s]   = kept;
        land_count[s] = 0;
        if (kept > fill_max)
          fill_max = kept;
      end

      if (n >= 1)
        apply_completions(n - 1, r2);

      if (dec_kind[r2] != RETIRE_NONE)
        clear_group(dec_group[r2]);
      if (dec_kind[r2] == RETIRE_SPLIT)
        for (int j = 0; j < dec_flush_count[r2]; j++) begin
          for (int s = 0; s < SLOTS; s++)
            if (word_edge[wrap(dec_flush_first[r2] + j)][s] >= 0)
              word_flushed[wrap(dec_flush_first[r2] + j)][s] = 1;
          clear_group(wrap(dec_flush_first[r2] + j));
        end

      if (acc_kept[ring_slot(n - 1)])
        write_group(acc_index[ring_slot(n - 1)], acc_data[ring_slot(n - 1)], acc_serial[ring_slot(n - 1)]);
    endfunction

    // ========================================================================
    // Fault words and window entry
    // ========================================================================

    // The entry that the queue writes at an edge is written even when its
    // group is killed in the same cycle.
    function void write_word(int g, int s, int port, int edge_number);
      word_edge[g][s]        = edge_number;
      word_port[g][s]        = port;
      word_after_flush[g][s] = word_flushed[g][s];
      word_flushed[g][s]     = 0;
    endfunction

    // A split on a load-store record that reached the macro before its
    // group entered the window. The read for that entry is at the edge
    // before the entry, and it is the last one that sees the word.
    function void count_entry(int g, int s);
      int offset;
      if (st_kind[g][s] != KIND_LSF || word_edge[g][s] < 0 || enter_edge[g] < 0)
        return;
      offset = enter_edge[g] - word_edge[g][s];
      if (offset < 1)
        return;
      if (offset > ENTRY_OFFSETS)
        offset = ENTRY_OFFSETS;
      entry_cases[s][word_port[g][s]][offset][word_after_flush[g][s]]++;
      entry_index[s][g] = 1;
    endfunction

    function void report_entries(string run);
      string more = "+";
      string none = "";
      int total;
      int slot_total;
      int indices;
      total = 0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_total = 0;
        indices    = 0;
        for (int j = 0; j < LSF_PORTS; j++)
          for (int o = 1; o <= ENTRY_OFFSETS; o++)
            for (int f = 0; f < 2; f++)
              if (entry_cases[s][j][o][f] > 0) begin
                $display("ENTRY slot %0d port %0d offset %0d%s flush %0d cases %0d",
                         s, j, o, (o == ENTRY_OFFSETS) ? more : none, f, entry_cases[s][j][o][f]);
                slot_total += entry_cases[s][j][o][f];
              end
        for (int g = 0; g < GROUPS; g++)
          indices += entry_index[s][g];
        $display("ENTRY slot %0d cases %0d indices %0d of %0d", s, slot_total, indices, GROUPS);
        total += slot_total;
      end
      $display("ENTRY total %s cases %0d", run, total);
    endfunction

    // ========================================================================
    // Completions of cycle c, written at edge c+2
    // ========================================================================

    function void apply_completions(int c, int flush_ring);
      port_in_t        sent;
      bit [CMP_W-1:0]  word;
      int              key_group [CMP_PORTS];
      int              key_slot  [CMP_PORTS];
      int              key_port  [CMP_PORTS];
      int              keys;
      int              found;
      int              g;
      int              s;
      int              p;
      int              base;
      int              arrivals;
      int              arrival_group [LSF_PORTS];
      int              arrival_port  [LSF_PORTS];
      int              best;
      int              free;
      bit [RECORD_W-1:0] record;

      sent = in_hist[c];
      keys = 0;

      // one key per micro-op; the lowest port with fault or refetch decides
      for (int i = 0; i < CMP_PORTS; i++) begin
        if (!sent.cmp_valid[i])
          continue;
        word = port_word(sent.cmp_data, i);
        g = int'(word[CMP_GROUP_LSB +: IDX_W]);
        s = int'(word[CMP_SLOT_LSB +: SLOT_W]);
        found = -1;
        for (int k = 0; k < keys; k++)
          if (key_group[k] == g && key_slot[k] == s)
            found = k;
        if (found < 0) begin
          key_group[keys] = g;
          key_slot[keys]  = s;
          key_port[keys]  = -1;
          found = keys;
          keys++;
        end
        if (key_port[found] < 0 && (word[CMP_FAULT_BIT] || word[CMP_REFETCH_BIT]))
          key_port[found] = i;
      end

      base = head_at[ring_slot(c + 1)];
      for (int slice = 0; slice < SLOTS; slice++) begin
        arrivals = 0;
        for (int k = 0; k < keys; k++) begin
          if (key_slot[k] != slice)
            continue;
          g = key_group[k];
          if (g >= GROUPS) begin
            error($sformatf("completion for group %0d, outside the ROB", g));
            continue;
          end
          if (!st_valid[g] || !st_live[g][slice] || st_done[g][slice] || flushed_by(flush_ring, g))
            continue;
          st_done[g][slice] = 1;
          p = key_port[k];
          if (p < 0)
            continue;
          word = port_word(sent.cmp_data, p);
          if (word[CMP_FAULT_BIT] && p < LSF_FIRST) begin
            st_kind[g][slice] = KIND_EXEC;
            st_code[g][slice] = {2'b00, word[CMP_CAUSE_LSB +: CMP_CAUSE_W]};
          end else if (word[CMP_FAULT_BIT]) begin
            arrival_group[arrivals] = g;
            arrival_port[arrivals]  = p;
            arrivals++;
          end else begin
            st_kind[g][slice] = KIND_REFETCH;
            st_code[g][slice] = CODE_REFETCH;
          end
        end

        // Landed records are ranked oldest group first in cycle c+2. The
        // free entries are the empty ones plus the one written that cycle;
        // a record of a group cleared by retire at edge c+3 does not compete.
        free = DRAIN_DEPTH - dq_count[slice] + ((dq_count[slice] > 0) ? 1 : 0);
        while (arrivals > 0) begin
          best = 0;
          for (int a = 1; a < arrivals; a++)
            if (wrap(arrival_group[a] - base) < wrap(arrival_group[best] - base))
              best = a;
          g = arrival_group[best];
          record = port_record(sent.lsf_record, arrival_port[best]);
          st_kind[g][slice] = KIND_LSF;
          st_code[g][slice] = record[RCAUSE_LSB +: RCAUSE_W];
          st_addr[g][slice] = record[ADDR_LSB +: ADDR_W];
          if (retire_cleared(ring_slot(c), g)) begin
          end else if (free > 0) begin
            land_group[slice][land_count[slice]] = g;
            land_port[slice][land_count[slice]]  = arrival_port[best] - LSF_FIRST;
            land_count[slice]++;
            free--;
            queued++;
          end else begin
            st_kind[g][slice] = KIND_REFETCH;
            st_code[g][slice] = CODE_DROPPED;
            st_addr[g][slice] = '0;
            dropped++;
          end
          arrival_group[best] = arrival_group[arrivals-1];
          arrival_port[best]  = arrival_port[arrivals-1];
          arrivals--;
        end
      end
    endfunction

    // ========================================================================
    // Register port
    // ========================================================================

    function void throttle_write_begin(int cycle, bit [7:0] value);
      if (thr_active) begin
        if (thr_lost)
          error("bench wrote the throttle again before reading back a lost write");
        gap = thr_new;
      end
      thr_active   = 1;
      thr_switched = 0;
      thr_lost     = 0;
      thr_lo       = cycle;
      thr_hi       = NEVER;
      thr_old      = gap;
      thr_new      = value;
    endfunction

    function void throttle_write_end(int cycle);
      thr_hi  = cycle;
      thr_reg = thr_new;
    endfunction

    function void throttle_write_lost();
      thr_lost = 1;
    endfunction

    // A read is performed at an unknown core cycle between the rise of
    // reg_req and reg_ack, so every value held in that window is accepted.
    function bit check_read(bit [REG_ADDR_W-1:0] addr, bit [REG_DATA_W-1:0] value, int lo, int hi);
      int  a;
      int  b;
      bit  moved;
      bit [REG_DATA_W-1:0] held;

      a = lo;
      b = hi;
      moved = 0;
      // A release inside the slack before the request also starts the
      // window, since no value from before a reset can be read after it.
      foreach (resets[i]) begin
        if (resets[i].freed > a - REG_SLACK && resets[i].freed <= b) begin
          a = resets[i].freed;
          moved = 1;
        end else if (resets[i].fall >= a && resets[i].fall <= b &&
                     (resets[i].freed < 0 || resets[i].freed > b)) begin
          if (b > resets[i].fall + RESET_SETTLE)
            b = resets[i].fall + RESET_SETTLE;
        end
      end
      if (!moved)
        a = (a > REG_SLACK) ? a - REG_SLACK : 0;
      if (b > processed)
        error($sformatf("read window ends at %0d, model at %0d", b, processed));

      if (addr == REG_THROTTLE && thr_lost) begin
        if (value == {24'h0, thr_old} || value == {24'h0, thr_new}) begin
          thr_lost = 0;
          thr_new  = value[7:0];
          thr_hi   = lo;
          thr_reg  = value[7:0];
          return 1;
        end
        error($sformatf("THROTTLE after a lost write reads %h, expected %h or %h", value, thr_old, thr_new));
        return 0;
      end

      for (int m = a; m <= b && m < reg_hist.size(); m++) begin
        held = (addr < 8) ? reg_hist[m][addr[2:0]] : '0;
        if (held == value)
          return 1;
        if (addr < 8 && reg_alt.exists(m) && reg_alt[m][addr[2:0]] == value)
          return 1;
      end
      held = (addr < 8 && b < reg_hist.size()) ? reg_hist[b][addr[2:0]] : '0;
      error($sformatf("read of address %0d gave %h, expected %h (core cycles %0d to %0d)",
                      addr, value, held, a, b));
      return 0;
    endfunction

  endclass

endpackage
