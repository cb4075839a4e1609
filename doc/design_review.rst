==========================================================
ROB-G96 reorder buffer: design review
==========================================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part
in it and worked from the requirements and the plan alone. Each finding
below has a failing case that was worked through the plan. The table
gives the fix now in the specification and the test or run that covers
it. Rows R1 to R10 come from the review of the architecture, rows S1
to S5 from a second review of the plan, and rows E1 to E9 from the
review of the interface ECO's plan, which was given only the
requirements and that plan. Rows P1 to P9 come from the review of the
power change of the slice (specification section 11.1), which had no
part in it and was given the requirements, the specification and the
change. That review ran the testbench on the old and the new RTL, a
comparison of both tops at every port and fault register over about
seven million cycles at 48, 96 and 120 groups with faults, resets and
a full drain queue (no mismatch), and six mutants of the change. The
timing of the new read enable and the power figure were left to the
sign-off runs. Those comparison runs were not kept. Rows P1 to P6 now
cite ``make compare`` instead, which rebuilds the comparison of the
current top with the top of an earlier commit at every port and fault
register (run 58). Rows Q1 to Q4 come from the review of release 1.1
and its sign-off figures. Rows V1 to V3 come from the review of the
speed grade of 1.10 GHz (specification section 1), which checked the
budgets of the plan at 909 ps against the figures of release 1.2.

==== ======== ========================================== ============================================ ==========================================
id   severity failing case                               fix or reason for none                       covered by
==== ======== ========================================== ============================================ ==========================================
R1   high     A younger slot's fault reaches the window  A completion sets done and its stop kind in  bench run ``stops`` (faults in two slots
              before an older slot's fault record, so    one edge. A record in the drain queue is     of the head group, the older last; three
              the split lands on the younger slot and    taken into the window from the queue, so     records for one slot in one cycle) and
              the older faulting slot commits.           no stop is seen without its record.          the assertion that no stopping micro-op
                                                                                                      commits
R2   high     A fault arrives 50 cycles after its group  Every record is forwarded into the window    bench run ``stops``, a fault at window
              entered the window, and the redirect       entry of its group on arrival, and the       offsets 0, 1 and 2, cause and address
              carries the previous occupant's cause.     macro wrapper forwards a same-edge write.    checked against the model
R3   high     A group allocated into an empty ROB on a   Retire clears valid in every slice. The      bench run ``reuse`` at occupancies 0 to 3
              later lap commits at once on the previous  allocation is forwarded into the window,     after reset and after a drain, with head
              occupant's status.                         and the retire unit takes only entries the   at ``GROUPS-1``; mapping assertion on
                                                         window marks valid.                          every commit. Every bench run also passes
                                                                                                      at 48 and 96 groups (``make bench-groups``)
R4   medium   A stale record left in the drain queue by  Queue entries carry their group and are      bench run ``flush`` (flush with a full
              a flush is written onto a reused index     killed by the flush mask and by retire.      queue, then allocation of the same
              and causes a false split.                  The oldest records are kept on overflow.     indices) and run ``overflow``
R5   medium   Groups accepted after a split decision     ``alloc_ready`` is a flop and is low from    bench run ``flush`` with allocation
              reach the slices after the flush mask and  D+1. A group accepted in D is discarded.     offered every cycle around a split
              one becomes the head.                      The hold-off counts from D.
R6   medium   A core reset during a register read makes  ``reg_ack`` stays low while the reg_clk      bench runs ``reset_core``, ``reset_reg``
              a one-cycle acknowledge that the reg_clk   domain is in reset, and from 4 reg_clk       and ``reset_both``
              side catches by chance, and the top leaves cycles after ``rst_n`` falls until the core
              reset before the slices.                   domain is released. A pending request is
                                                         served after the core reset, the read data
                                                         register is not cleared by it, release
                                                         waits for every slice's ``rst_done``, and
                                                         every clock gate's enable holds the reset.
R7   high     Window returns, completions, flush mask    The loop carries nine summary bits a slice,  top placement and global route with no
              and commit data meet about 390 tracks at   retire fields leave a cycle after the        overflow (run 38), and the channel track
              the inner corner.                          decision, and buses run on M7 over the       counts of the floorplan document; the
                                                         columns and in the row channels.             denser M7 grid of run 42 leaves 4 gcell
                                                                                                      edges short at the inner corner, which
                                                                                                      detailed routing closes
R8   high     The next-head loop leaves about 27 ps of   The loop budget of the specification,        placed timing of both levels with the
              margin once skew is counted.               section 6.1, with summaries computed in the  loop's path reported by name; flat timing
                                                         slice and 30 ps of local skew.               across both routed levels at SS and FF
                                                                                                      (loop +97.8 ps at SS, run 41)
R9   medium   Skew and insertion are not split between   The specification splits them 50, 50 and     flat clock report after the tree (93.5 ps
              the levels, so each passes alone and the   20 ps in reserve, with insertion ranges by   and 532.4 ps without wires, run 42) and
              flat design fails.                         level.                                       after routing (44.3 ps and 637.0 ps at
                                                                                                      SS, run 41)
R10  medium   Setting the group count after synthesis    No change. The parameter sets capacity       cell counts at the first synthesis with
              was called logic added to reach a size.    within the accepted range only.              the chosen group count
S1   high     A fault on a port without a record sets    Record-pending is the state of a record in   bench run ``stops`` (execution faults on
              record-pending that nothing clears, and a  the drain queue, so only a queued record     ports 0 to 8) and run ``overflow``
              dropped record does the same.              holds it. Ports 0 to 8 take their cause      (dropped records stop with refetch
                                                         from the completion, and a dropped record    code 1)
                                                         stops with a fixed refetch code.
S2   high     A completion or record that lands in the   Forwarding also matches the entering entry,  bench run ``stops`` (fault at offset 2 in
              cycle its group enters the window is       at the edge it is loaded, with forwarded     the cycle of entry) and run ``random``
              missed by both the read and the window.    data taking priority over the macro read.
S3   high     A record waiting behind three others in    Records are forwarded into the window on     figure ``fault_to_redirect_cycles`` from
              the drain queue delays the split, and the  arrival and from the queue at entry, so no   run ``stops``, with the queue held full
              redirect leaves 6 cycles after the group   split waits for the macro write.
              reaches the head.
S4   medium   The faulting address is stored but no      At each split the cause, slot, group and     bench run ``regport`` reading the fault
              output delivers it.                        address are captured in the registers        registers after splits of each kind
                                                         ``FAULT_INFO``, ``FAULT_LO`` and
                                                         ``FAULT_HI``.
S5   medium   The top's IR-drop analysis names no load   The top's analysis loads each slice with     sign-off of the top (8.9% in run 41,
              for the eight slices, so it can pass while its own measured power, which contains its   4.35% after the grid change of run 42,
              the real mesh drop fails.                  two macros at 6 mW each, at its M6 supply    open)
                                                         pins, and the total is checked against all
                                                         eight.
E1   high     The setup repair of the completion paths   The ECO does no general repair. It resizes   ECO run 47: each resized input cell's
              may remove or shrink the hold delay cell   only the input cells of ports that miss      setup and hold at SS and FF in the ECO's
              at the port, and hold at FF is not         setup, to the slowest candidate that keeps   log, and the sign-off of the ECO
              checked.                                   3 ps of hold at SS and FF, with no cell      revision at both corners
                                                         added, removed or moved.
E2   medium   The frozen clock tree puts the top's       The ECO starts from the new base, whose      flat clock check of both revisions and
              registers up to 660 ps after the clock     clock stage trims its chains to keep the     the plan's table (section 3), from the
              port, past the 640 ps limit, and the       flat maximum 10 ps under 640 ps. The         base of run 45
              arrival row of the budget table does not   budget table names its run and shows the
              add up.                                    pin wire.
E3   medium   Removing and refilling all fill cells      Only a gap left by a narrower cell is        changed-instance report of run 47 (fill
              around resized cells changes 94,548        filled, and fill in the vertical channel's   listed apart, counts of both levels)
              instances, and the two levels count        blockage is taken out again. Both levels
              their budgets differently.                 count every instance but fill and decap.
E4   medium   The frozen table does not hold flop        The table also keeps placement (no cell      sign-off ``frozen`` of both ECO revisions
              places, the flop count or the slices'      moved or removed, slices included), and the  (run 49) and the changed-instance report
              places.                                    report compares every flop and clock cell.
E5   medium   The order of entries after an include is   Tried: the ECO configuration passes on the   own check ``port_budget`` on the ECO
              not known, and a failure at the ports      base's constraints, because sign-off binds   revision and its bad input, the base's
              does not show which entry bound.           a locked entry first (run 47). The own       constraints (run 47)
                                                         check ``port_budget`` holds the ECO's
                                                         constraints to 50% in its place.
E6   medium   The plan writes no GDS, LEF, Liberty or    ``make eco`` streams GDS of both levels,     ``make handoff`` and the integration notes
              SDC for the revision, and the floorplan    ``make handoff`` builds every view of both   (section 2), floorplan check of the ECO
              check would reject the moved pins.         revisions, and the ECO revision has its own  revision
                                                         floorplan targets. The pending approval of
                                                         the floorplan is stated.
E7   low      The mouth's counts of places are wrong.    The plan gives the script's count (332       ECO run 47 log
                                                         places, 57% used) and one rule.
E8   low      A buffer level with the upper pins would   Noted in the plan. The router takes those    detailed route of ECO run 47 (0 markers)
              have its wire cross another.               wires on another layer.
E9   low      The figures name no run and the review     Every figure names the base run, and this    this table
              was claimed before it was done.            table records the review.
P1   none     Resets: the slice leaves reset two edges   No fault. The kind flops are cleared while   bench runs ``reset_core``, ``reset_reg``
              before the top, with records in flight.    reset holds their clock gates open, so the   and ``reset_both``; ``make compare`` with
                                                         read enable is never unknown, and the head   3,503 resets in mid-traffic (1,207 core,
                                                         and ``h`` leave reset equal.                 1,125 register, 1,171 both), 935 of the
                                                                                                      core resets with records in flight
P2   none     A record's path against the entering       No fault. A group of kind 10 in the read     ``make compare``: 530,490 groups entering
              edge, with the kind set at, before and     cycle is read. A group that turns to kind    with their record already in the fault
              after the read cycle and the macro write   10 one cycle later gets its record from the  macro, at least 486 a slot in every run;
              at the entering edge, and a flush in       landing register, and one that turns at the  the kind set 1 to 12 cycles before the
              every cycle of the path.                   entering edge from the take and the landing  entering edge 331,438 times, the macro
                                                         that follows.                                write 0 to 12 cycles before it 249,596
                                                                                                      times, 80,116 skipped reads with a
                                                                                                      landing record; ``make compare-fail``
P3   none     Findings R2, S2 and S3 with the change:    No fault. The forwarding paths are those of  bench run ``stops``; ``make compare``,
              records at window offsets 0, 1 and 2, on   release 1.0, and the read is made whenever   with a drain queue full for up to 255,746
              the entering entry, and from a full queue. the macro can hold the record.               slice cycles a run, records landing at
                                                                                                      window offsets 0, 1 and 2 (889,723,
                                                                                                      727,905 and 641,773 times) and 87,108
                                                                                                      entries taken from the queue
P4   none     A record in the drain queue at entry, a    No fault. A queued record is read from the   bench runs ``overflow``, ``flush`` and
              dropped record of the entering group, and  queue. A drop gives kind 11, whose address   ``reuse``; ``make compare``, with 87,108
              a reused index with a stale kind 10.       is never read. A stale kind only adds a      records taken from the queue at entry,
                                                         read.                                        881,679 dropped records, 45 of them in the
                                                                                                      entering edge of their group, and 7,035
                                                                                                      reads for an index not allocated
P5   low      The head moves other than by one group.    The term that reads the macro then is a      listed with the mutant figures when a
                                                         safeguard that no allowed input reaches, so  mutant lands in it (verification section
                                                         a mutant that removes it, or one that loads  6); ``make compare`` saw no head move
                                                         the address at every step, survives. The     other than one step in 2,424,631 head
                                                         specification says so (section 5.3).         steps a slice, so no run reaches the term
P6   none     Any port that could show an unloaded       No fault. The address reaches only the       ``make compare``: every output bit and
              address or a skipped read.                 fault address registers, under kind 10.      ``FAULT_INFO``, ``FAULT_LO`` and
                                                                                                      ``FAULT_HI`` of both tops compared in
                                                                                                      every cycle, 40.5 million cycles against
                                                                                                      release 1.0 and again against release
                                                                                                      1.1, no difference
P7   low      The specification's record of the change   The record cites this table by title and     this table
              named this table by file and had no rows   section, and the figure names run 52.
              for it, and a figure named no run.
P8   low      The freeze rule still said that later RTL  The rule names the reopening, and the ECO    run 54 (the ECO on the new base)
              changes come only as an ECO.               is run and proved again on the new base.
P9   low      "No record in the macro" is wrong after    Reworded to "no record of its own", and the  specification sections 5.3 and 6.2
              reuse, and a rule of the interface was     rule stands in the interface alone.
              repeated in the specification.
Q1   medium   The slice's SLVT share rose from 17.4% to  The SLVT cells sat on the completion decode  run 57 (slice 10.7%, top 3.0%); own check
              27.9% with the power change, 0.1% under    and drop paths into the slot status, not on  ``slvt_share`` in every make signoff
              the 28% limit, so any later change at the  the new read logic. Setup repair's first
              slice breaks it.                           sizing step swaps thresholds over whole
                                                         failing cones. Every setup repair now runs
                                                         first with SLVT barred.
Q2   low      Rows P1 to P6 cite comparison runs that    ``make compare`` rebuilds the comparison     run 58
              nothing in the repository rebuilds.        against any earlier commit, and the rows
                                                         cite it.
Q3   medium   The top's registers have a routed mean     The top's registers are aimed 12 ps behind   run 57 (mean 591.1 ps); sign-off's clock
              insertion of 574.3 ps, under the plan's    the slices' registers. The integration       check in every make signoff
              580 to 640 ps, which balances the block    notes give the ranges at SS and FF that the
              with rename and the execution cluster.     core balances against.
Q4   high     The top's control mutants fail (55% of     The flush run sweeps every index of every    bench run ``flush`` (``ENTRY`` counts at
              20): no run makes a load-store record      slot with a record written into the macro    120, 96 and 48 groups); mutant figures of
              that is already in the fault macro when    1 to 4 edges before the entering edge, from  make signoff
              its group enters the window in slots 3, 5  each record port, with the word holding an
              and 6.                                     earlier or a flushed group's record.
V1   medium   The power goal was turned into energy per  The goals stay in mW (22.8 a slice, 195.0    power at the workload of each level's
              cycle at 952 ps. Sign-off adds 6 mW per    for the block). The slice is synthesized     whole run at 909 ps with its power
              register file whatever the clock, so the   with a price on switching power, and its     profile beside release 1.2's (runs 66 and
              bound allowed a slice 23.87 mW at 909 ps,  layout prices power with random inputs and   68)
              5% more energy per cycle in its cells and  gives slack beyond its margin back for
              1.01% of drop against its 1.0% share.      power, as the top's route stage does.
V2   medium   At 50% of 909 ps the late change's         The top's setup repair also reads the late   the ECO revision's timing at 909 ps with
              completion paths end at the enables of     change's completion budget and 10 ps, and    the record-gate enables by name, its
              the three fault-record clock gates, whose  inputs that reach a clock gate's enable get  changed-instance count and the own check
              clock comes about 170 ps early. With the   a plain port buffer in place of the hold     ``port_budget`` at 50% (runs 65, 66 and 68)
              base's cells they miss by 64 to 84 ps, and delay cell. The ECO may resize the cells
              the ECO keeps clock cells and flops.       between a completion pin and its gate.
V3   low      The insertion split did not add up: a      The slice's mean is at most 235 ps and its   flat insertion from the project's own
              slice at 250 ps spreads to about 263 ps,   clock pins sit at 355 to 385 ps. The clock   clock check at SS and FF, and the
              and with its pins at 370 ps and their      stages aim at 221 ps and 374 ps.             floorplan's ranges against the routed
              spread the flat insertion reaches 643 ps.                                               ones (runs 62, 65, 66 and 68)
==== ======== ========================================== ============================================ ==========================================

2 Points checked and found sound
================================

The review also worked through the port widths (512, 190, 80 and 18
bits), the pointer wrap and phase bits at 48, 96 and 120 groups, the
flush range at full, the shift clocks, the port budgets against
registered edges, the west-edge pin space for the late change and its
2% instance limit. No fault was found there.
