// ----------------------------------------------------------------------------
// compare_cases.svh
// Cases made in the slices of the current top
// ----------------------------------------------------------------------------

// ============================================================================
// Counters by slot
// ============================================================================

localparam int AGE_BINS = 14;

int lsu_entries     [SLOTS];
int from_macro      [SLOTS];
int from_forward    [SLOTS];
int from_queue      [SLOTS];
int from_landing    [SLOTS];
int landing_no_read [SLOTS];
int drop_at_entry   [SLOTS];
int turn_at_entry   [SLOTS];
int macro_unread    [SLOTS];
int drops           [SLOTS];
int queue_full      [SLOTS];
int flushed_landing [SLOTS];
int flushed_entries [SLOTS];
int head_steps      [SLOTS];
int fault_reads     [SLOTS];
int stale_reads     [SLOTS];
int other_moves     [SLOTS];
int landing_offset  [SLOTS][WINDOW_ENTRIES];
int kind_age        [SLOTS][AGE_BINS];
int write_age       [SLOTS][AGE_BINS];

// edge numbers of the last landing and the last macro write of each group
int landing_edge    [SLOTS][MEM_WORDS];
int write_edge      [SLOTS][MEM_WORDS];
bit read_before     [SLOTS];

int core_resets_in_flight = 0;

initial
  foreach (landing_edge[s, g]) begin
    landing_edge[s][g] = -1;
    write_edge[s][g]   = -1;
  end

// ============================================================================
// Probes of one slice
// ============================================================================

// The blocks sample at the rising edge, before it acts. Cycle n of the
// main loop ends with edge n+1.
`define SLICE_CASES(S)                                                                         \
  always @(posedge clk) begin : cases_slice_``S                                                \
    if (comparing && u_rob.u_slice_``S.slice_rst_n === 1'b1) begin                             \
      automatic int   entry_edge = cycle + 1;                                                  \
      automatic logic [IDX_W-1:0] group = u_rob.u_slice_``S.enter_group;                       \
      automatic bit   landing_hit = 1'b0;                                                      \
      automatic bit   drop_hit = 1'b0;                                                         \
                                                                                               \
      /* head and macro reads */                                                               \
      if (u_rob.u_slice_``S.head_step) begin                                                   \
        head_steps[S]++;                                                                       \
        if (u_rob.u_slice_``S.head != u_rob.u_slice_``S.h_next)                                \
          other_moves[S]++;                                                                    \
      end                                                                                      \
      if (u_rob.u_slice_``S.fault_read_enable === 1'b1) begin                                  \
        fault_reads[S]++;                                                                      \
        if (!u_rob.u_slice_``S.u_status.valid_q[u_rob.u_slice_``S.ahead_group])                \
          stale_reads[S]++;                                                                    \
      end                                                                                      \
                                                                                               \
      /* landing records, drops and the drain queue */                                         \
      for (int j = 0; j < LSF_PORTS; j++) begin                                                \
        if (u_rob.u_slice_``S.land_accept[j] && u_rob.u_slice_``S.land_group[j] == group)      \
          landing_hit = 1'b1;                                                                  \
        if (u_rob.u_slice_``S.land_drop[j] && u_rob.u_slice_``S.land_group[j] == group)        \
          drop_hit = 1'b1;                                                                     \
        if (u_rob.u_slice_``S.land_drop[j])                                                    \
          drops[S]++;                                                                          \
        if (u_rob.u_slice_``S.u_drain.land_valid[j]) begin                                     \
          landing_edge[S][u_rob.u_slice_``S.u_drain.land_group_q[j]] = cycle;                  \
          if (u_rob.u_slice_``S.u_drain.land_flushed[j])                                       \
            flushed_landing[S]++;                                                              \
        end                                                                                    \
        for (int k = 0; k < WINDOW_ENTRIES; k++)                                               \
          if (u_rob.u_slice_``S.land_accept[j] && u_rob.u_slice_``S.u_window.entry[k].valid &&  \
              u_rob.u_slice_``S.u_window.entry_group[k] == u_rob.u_slice_``S.land_group[j])    \
            landing_offset[S][k]++;                                                            \
      end                                                                                      \
      if (&u_rob.u_slice_``S.u_drain.entry_valid)                                              \
        queue_full[S]++;                                                                       \
      if (u_rob.u_slice_``S.flush_valid)                                                       \
        for (int e = 0; e < DRAIN_ENTRIES; e++)                                                \
          if (u_rob.u_slice_``S.u_drain.entry_valid[e] && u_rob.u_slice_``S.u_drain.entry_kill[e]) \
            flushed_entries[S]++;                                                              \
      if (u_rob.u_slice_``S.u_drain.write_enable)                                              \
        write_edge[S][u_rob.u_slice_``S.u_drain.write_address] = cycle + 1;                    \
                                                                                               \
      /* source of the record of a group that enters with kind 10 */                           \
      if (u_rob.u_slice_``S.window_step && u_rob.u_slice_``S.status_valid &&                   \
          u_rob.u_slice_``S.status_kind == KIND_LSF) begin                                     \
        lsu_entries[S]++;                                                                      \
        if (landing_hit) begin                                                                 \
          from_landing[S]++;                                                                   \
          if (!read_before[S])                                                                 \
            landing_no_read[S]++;                                                              \
        end else if (drop_hit) begin                                                           \
          drop_at_entry[S]++;                                                                  \
        end else if (u_rob.u_slice_``S.queue_hit) begin                                        \
          from_queue[S]++;                                                                     \
        end else if (u_rob.u_slice_``S.u_fault_sram.forward) begin                             \
          from_forward[S]++;                                                                   \
        end else begin                                                                         \
          from_macro[S]++;                                                                     \
          if (!read_before[S])                                                                 \
            macro_unread[S]++;                                                                 \
        end                                                                                    \
        if (landing_edge[S][group] >= 0)                                                       \
          kind_age[S][age_bin(entry_edge - landing_edge[S][group])]++;                         \
        if (write_edge[S][group] > landing_edge[S][group] && landing_edge[S][group] >= 0)      \
          write_age[S][age_bin(entry_edge - write_edge[S][group])]++;                          \
      end                                                                                      \
      if (u_rob.u_slice_``S.window_step && u_rob.u_slice_``S.status_kind != KIND_LSF &&        \
          u_rob.u_slice_``S.u_window.gen_entry[WINDOW_ENTRIES-1].next.kind == KIND_LSF)        \
        turn_at_entry[S]++;                                                                    \
                                                                                               \
      read_before[S] = (u_rob.u_slice_``S.fault_read_enable === 1'b1);                         \
    end                                                                                        \
  end

function automatic int age_bin(int age);
  return (age < 0) ? 0 : ((age >= AGE_BINS - 1) ? AGE_BINS - 1 : age);
endfunction

`SLICE_CASES(0)
`SLICE_CASES(1)
`SLICE_CASES(2)
`SLICE_CASES(3)
`SLICE_CASES(4)
`SLICE_CASES(5)
`SLICE_CASES(6)
`SLICE_CASES(7)

`undef SLICE_CASES

// ============================================================================
// Resets with records in flight
// ============================================================================

`define SLICE_RECORDS(S) \
  (u_rob.u_slice_``S.u_drain.land_valid != '0 || u_rob.u_slice_``S.u_drain.entry_valid != '0)

function automatic void note_core_reset();
  if (`SLICE_RECORDS(0) || `SLICE_RECORDS(1) || `SLICE_RECORDS(2) || `SLICE_RECORDS(3) ||
      `SLICE_RECORDS(4) || `SLICE_RECORDS(5) || `SLICE_RECORDS(6) || `SLICE_RECORDS(7))
    core_resets_in_flight++;
endfunction

`undef SLICE_RECORDS

function automatic int macro_unread_total();
  int total;
  total = 0;
  foreach (macro_unread[s])
    total += macro_unread[s];
  return total;
endfunction

// ============================================================================
// Report
// ============================================================================

function automatic void print_cases();
  int    total [17];
  string line;

  $display("CASES reference %s seed %0d groups %0d cycles %0d", reference_name, seed, GROUPS, cycle);
  $display("CASES ports: %0d groups accepted, %0d completions, %0d commits, %0d flushes (%0d load-store), %0d completions of flushed micro-ops after the flush",
           accepted_groups, completions_sent, commits, flushes, lsu_flushes, late_flushed);
  $display("CASES resets: %0d core alone, %0d register alone, %0d both, %0d of the core resets with records in flight, %0d register transfers cut by a reset",
           core_resets, reg_resets, both_resets, core_resets_in_flight, reg_cut_by_reset);
  $display("CASES registers: reads by address 0 to 7 %0d %0d %0d %0d %0d %0d %0d %0d, %0d unlisted, %0d throttle writes",
           reg_reads[0], reg_reads[1], reg_reads[2], reg_reads[3], reg_reads[4], reg_reads[5], reg_reads[6],
           reg_reads[7], reg_unlisted_reads, throttle_writes);

  $display("CASES slot  kind10_entries  from_macro  macro_forward  from_queue  from_landing  landing_no_read  drop_at_entry  turn_at_entry  drops  queue_full  flushed_landing  flushed_entries  head_steps  fault_reads  stale_reads  other_moves  macro_unread");
  for (int s = 0; s <= SLOTS; s++) begin
    int row [17];
    if (s < SLOTS) begin
      row = '{lsu_entries[s], from_macro[s], from_forward[s], from_queue[s], from_landing[s], landing_no_read[s],
              drop_at_entry[s], turn_at_entry[s], drops[s], queue_full[s], flushed_landing[s], flushed_entries[s],
              head_steps[s], fault_reads[s], stale_reads[s], other_moves[s], macro_unread[s]};
      foreach (row[c])
        total[c] += row[c];
      line = $sformatf("CASES %4d", s);
    end else begin
      row = total;
      line = "CASES  all";
    end
    line = {line, $sformatf("  %14d  %10d  %13d  %10d  %12d  %15d  %13d  %13d  %5d  %10d  %15d  %15d  %10d  %11d  %11d  %11d  %12d",
                            row[0], row[1], row[2], row[3], row[4], row[5], row[6], row[7], row[8], row[9],
                            row[10], row[11], row[12], row[13], row[14], row[15], row[16])};
    $display("%s", line);
  end

  line = "CASES kind 10 set before entry, cycles 0 to 12 and more:";
  for (int b = 0; b < AGE_BINS; b++) begin
    int sum;
    sum = 0;
    for (int s = 0; s < SLOTS; s++)
      sum += kind_age[s][b];
    line = {line, $sformatf(" %0d", sum)};
  end
  $display("%s", line);

  line = "CASES record written to the macro before entry, cycles 0 to 12 and more:";
  for (int b = 0; b < AGE_BINS; b++) begin
    int sum;
    sum = 0;
    for (int s = 0; s < SLOTS; s++)
      sum += write_age[s][b];
    line = {line, $sformatf(" %0d", sum)};
  end
  $display("%s", line);

  line = "CASES landing records at window offsets 0 to 2:";
  for (int k = 0; k < WINDOW_ENTRIES; k++) begin
    int sum;
    sum = 0;
    for (int s = 0; s < SLOTS; s++)
      sum += landing_offset[s][k];
    line = {line, $sformatf(" %0d", sum)};
  end
  $display("%s", line);
endfunction
