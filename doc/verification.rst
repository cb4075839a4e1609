==========================================================
ROB-G96 reorder buffer: verification
==========================================================

1 Testbench
===========

The top-level testbench ``rob_tb`` drives ``rob`` (instance ``dut``)
at its ports only. It was written from the specification and the
interface description, without the RTL's internals. It has three
parts.

* A stimulus generator offers groups on the allocation port, plans the
  completions of every accepted group (latency, port, fault, refetch,
  several ports on one micro-op, repeats, completions for slots that
  are not live and for indices that are not allocated) and runs the
  register port as a four-phase requester on ``reg_clk``.
* The reference model ``rob_model_pkg::rob_model`` follows the
  specification cycle by cycle and predicts every commit, redirect,
  ``alloc_ready``, ``alloc_id`` and register value.
* A stimulus tracker checks each commit and redirect against what was
  sent, independently of the model.

``clk`` runs at the period given by ``+period_ns`` (0.952 ns when it is
absent, and the design's 0.909 ns in sign-off and ``make bench``) and ``reg_clk`` at 5 ns, with a start phase taken from
``+seed`` so that runs see different alignments of the two clocks. Both
resets are asserted at time 0. Inputs are changed and outputs are read
a quarter period after each rising edge, as at a real port. Input data
that the block must ignore (payload fields beyond the mapping and PC
offset, completion data of idle ports, fault records of ports without a
fault, register fields while ``reg_req`` is low) is random in every
cycle.

The model runs three cycles behind the testbench, so that the commit
port of a decision made in cycle D is already known when cycle D is
taken. This lets the model follow a throttle write, whose cycle is not
visible at the ports, and a reset, whose effect on the outputs starts a
few cycles after ``rst_n`` falls.

Every run ends with exactly one line ``BENCH PASS`` or ``BENCH FAIL``.
Before it, every run prints the model's count of splits on a load-store
record that the slice read from the fault macro as its group entered the
window (``ENTRY`` lines, section 7).
A run fails on any mismatch, on a drain that does not empty the ROB, on
a register transfer without ``reg_ack`` within 60 reg_clk cycles, and on
a watchdog at 60,000 core cycles. Checks start after the first release
of the core domain, so a random start state is never judged.

2 Checks
========

The rules that the scoreboard checks, and where they come from, are
given below.

=============================================== =====================================================
rule                                            source
=============================================== =====================================================
commit mask, checkpoint and mapping of every    specification sections 3.4 and 6.2
committed slot, in order
redirect PC, cause and checkpoint of every      specification sections 3.4 and 6.2
split
retire decision in the exact cycle of the       specification sections 4.3, 4.4 and 6.1
decision table, visible at D+3 (5 cycles
after the last completion for the oldest group)
``alloc_ready`` in every cycle, ``alloc_id``    specification section 4.2, interface section 2
whenever ``alloc_ready`` is high
hold-off: ``alloc_ready`` low in D+1 to D+7     specification section 6.3, interface section 5
and high in D+8 when nothing else holds it
completion outcomes where ports meet on one     specification section 5.2, interface section 3
micro-op, already done, not live, not allocated
throttle gap, and a write that takes effect     specification section 6.4, interface section 4
while groups retire
register read values                            interface section 6.2
outputs low during the core reset, from 12      interface section 7
cycles after ``rst_n`` falls until the release
``reg_ack`` low in a reg_clk reset and from 4   specification section 8.2, interface section 6.3
reg_clk cycles after ``rst_n`` falls until the
release; ``reg_rdata`` stable while ``reg_ack``
is high; a request pending across a core reset
served after it
``reg_ack`` rises only while ``reg_req`` is     interface sections 6.1 and 6.3, specification
high, once a request and not in its first two   section 7
reg_clk edges; it falls while ``reg_req`` is
high only in a reset, within 4 reg_clk cycles
of ``rst_n`` falling
a constant release latency after ``rst_n``      interface section 7
rises
no retire of a group before its own             specification sections 5.5, 6.1 and 8.2
completions, for a group accepted while the
head already points at its index (probe), after
a flush and after a core reset
=============================================== =====================================================

The stimulus tracker adds these assertions, which use no part of the
model:

* no micro-op whose first completion carried fault or refetch is ever
  committed;
* every commit carries the mappings and checkpoint allocated for its
  group, and a commit that matches a flushed group is reported as such;
* no group accepted in or after a split's decision cycle commits;
* a group splits at its lowest live slot that stopped, with every older
  live slot completed, and commits whole otherwise;
* no group retires before each live slot has completed.

A probe is a group accepted into an empty ROB, or in the cycle of its
predecessor's retire decision, and completed in the next cycle. The
retire decision of the cycle after its acceptance reads its window entry
before the allocation reaches the slices (specification section 4.2), so
a window entry or slot status that a flush or a reset failed to clear
retires the probe at once. The model then reports a commit in a cycle
in which it expects none.

3 Runs
======

The runs are the plusargs entries of the design description. Each is listed
below with what it covers, the review finding or interface rule that it
answers and the figure that it prints. ``make bench-groups`` repeats all
twelve on copies of the RTL with ``GROUPS`` set to 48 and 96.

======================== ================================================ ==================== ===================================
run                      covers                                           finding or rule      figure
======================== ================================================ ==================== ===================================
``test=workload``        a group offered every cycle for 3,100 cycles,    specification 4.3,   ``retired_groups_per_kcycle``,
                         eight completions a cycle, no stops; then 40     4.5; power activity  ``completion_to_commit_cycles``
                         groups one at a time with completion delays of
                         0 to 11 cycles
``test=stops``           execution faults on ports 0 to 8, load-store     R1, R2,              ``fault_to_redirect_cycles``
                         faults on ports 9 to 11, refetch on every port,  specification 4.4
                         fault with refetch, splits at slots 0 and 7 and
                         below slots that are not live; two stops in the
                         head group with the older last; three records
                         for one slot in one cycle in three port orders;
                         a fault at window offsets 0 (50 cycles late),
                         1, 2 and 4, and near the cycle in which the
                         group becomes the head, on indices whose fault
                         words hold an earlier occupant's record; a
                         record landing at window offsets 0 to 2 on
                         every slot and every record port; an execution
                         fault written into the slot status while its
                         group waits outside the window, on every port
                         0 to 8 of every index (1,080 splits), with the
                         slot and the cause turning from lap to lap; 960
                         groups, one every three cycles, each with one
                         late slot that enters the window from the slot
                         status, on every slot of every index
``test=reuse``           occupancies 0 to 3 after reset, after a drain    R3, interface 3
                         at heads 41, ``GROUPS-1`` (wrap) and
                         ``GROUPS-2``, and after a core reset; every
                         index on the way held a committed group; a
                         load-store stop on every slot of every index
                         (960 splits)
``test=flush``           a split with the drain queue full, a group       R4, R5,
                         offered in the decision cycle, and the same      specification 5.5
                         indices allocated at D+8; 120 splits of a group
                         that stopped outside the window, each index
                         once, on a port and stop kind that rotate, with
                         the three groups behind it complete and a probe
                         on each of their indices; allocation offered in
                         every cycle around splits at several depths;
                         a split with the ROB full; on every slot, a
                         split with that slot's drain queue full and
                         records of flushed groups on all three record
                         ports in each cycle up to the flush cycle, a
                         first record of the split group's younger slot
                         in the decision cycle, completions of flushed
                         micro-ops on every port up to D+7, and the
                         flushed indices allocated again from D+8 (or
                         after a core reset started in the flush cycle)
                         with records at once; a load-store record        specification 5.3,   ``ENTRY`` case counts
                         written into the fault macro 1 to 4 edges        9 and 11.1
                         before its group enters the window, on every
                         index of every slot, twice below 96 groups,
                         with the record port, the offset and the
                         word's earlier content (a retired or a flushed
                         group's record) turning
``test=overflow``        three records a cycle for one slot over six      R4, interface 3,
                         cycles, oldest on the highest and on the lowest  specification 5.4
                         port; the queue held full by younger records,
                         then an older record, on every slot; a record
                         of a group outside the window placed in each
                         queue entry behind younger records, on each
                         port and every slot, read into the window by
                         the queue lookup and from the macro, with every
                         record bit seen at 0 and at 1 in ``FAULT_LO``
                         and ``FAULT_HI``; a record dropped in the edge
                         in which an older group's execution fault is
                         written outside the window, on each record
                         port of each slot and once on every index; a
                         long stretch with 35% load-store faults
``test=regport``         every address after reset and after writes;      interface 6.2,
                         occupancy, pointers and full; throttle gaps 1,   specification 6.4
                         3, 17 and 255; throttle writes while groups
                         retire in every cycle; fault registers after
                         each stop kind
``test=collide``         several ports on one micro-op (fixed and random  interface 3, 2
                         sets); stops of different groups on one slot
                         in one cycle, the oldest on each port 1 to 11
                         and every lower port on a younger group, on
                         every slot; a repeat of a done micro-op; slots
                         not live and indices not allocated, later
                         allocated; completions of flushed micro-ops in
                         every cycle from D-1 to D+7; allocation at full
                         in the cycle of a whole retire and of a split
``test=reset_core``      ``rst_n`` for 32 cycles three times in           R6, interface 6.1,
                         mid-traffic with transfers in flight; a core     6.3, 7
                         reset in every reg_clk cycle of a THROTTLE
                         write and of a STATUS read; a request raised
                         during the reset; an allocation offer and a
                         read in the first cycle after each reset; a
                         reset with the ROB full and every group
                         complete, held by a throttle of 255, then a
                         probe on every index; a read and a THROTTLE
                         write acknowledged just before a reset, with
                         ``reg_req`` held 12 reg_clk cycles past the
                         release; a held read whose handshake ends at
                         each reg_clk edge from 4 before to 4 after the
                         release, at three phases of the release in
                         the reg_clk cycle, and a THROTTLE read at the
                         next edge
``test=reset_reg``       ``reg_rst_n`` for 8 cycles in mid-traffic; in    R6, interface 6.3
                         every cycle of a write and of a read; a request
                         raised during the reset; a read in the first
                         cycle after it
``test=reset_both``      both resets together in mid-traffic and in every R6, interface 6.3
                         cycle of a transfer; one reset inside the other;
                         a held read whose handshake a reg_clk reset
                         ends at each reg_clk edge from 4 before to 4
                         after the core domain's release
``test=random +seed=1``, episodes of random traffic: allocation rate,     all of the above
``+seed=2``              live masks with groups of no live slot, latency,
                         long waits, every stop kind, record bursts,
                         several ports, repeats, stray completions,
                         register reads, throttle writes, one core reset
                         and one reg_clk reset; the head held to fill
                         the ROB
======================== ================================================ ==================== ===================================

4 Results
=========

The figures measured by the runs on the RTL (``GROUPS`` = 120) are given
below against the specification's limits.

=============================== ======== ===========
figure                          measured limit
=============================== ======== ===========
``retired_groups_per_kcycle``   1000     at least 1000
``completion_to_commit_cycles`` 5        at most 6
``fault_to_redirect_cycles``    5        at most 5
=============================== ======== ===========

The run lengths and times are given below. The times come from the
sign-off's bench check (``signoff run signoff/rob.toml --only
lock,design,bench --out build/signoff/bench_2``), which reports 18.3 s of
RTL simulation for the twelve against the 40 s allowed, and from the
build of the top's mutant check (``build/signoff/mut_top_2``), whose
netlist with every mutant in it runs slower. Both ran on a machine
shared with other runs, with a load average of about 14 and 7. Before
the cases of run 44 the bench check reported 15.7 s at a load average
of about 6 (``build/signoff/bench_before``). The cycle counts are the
sign-off simulator's.

======================== ======== ======== ================
run                      cycles   RTL (s)  mutant build (s)
======================== ======== ======== ================
``test=workload``        3,958    1.2      1.7
``test=stops``           30,172   5.4      11.5
``test=reuse``           11,816   2.3      4.3
``test=flush``           26,013   4.6      not run
``test=overflow``        9,312    2.3      3.3
``test=regport``         6,236    1.4      2.4
``test=collide``         5,986    1.6      2.4
``test=reset_core``      12,125   3.0      not run
``test=reset_reg``       5,540    1.5      2.3
``test=reset_both``      8,807    1.7      not run
``test=random +seed=1``  6,328    1.7      2.5
``test=random +seed=2``  6,685    1.7      2.5
======================== ======== ======== ================

The rows of ``test=reset_core`` and ``test=reset_both`` include the
held-acknowledge cases. They come from the bench check ``signoff run
signoff/rob.toml --only bench --out build/signoff/bench_rob``, which
reports 31.9 s of RTL simulation for the twelve at a load average of
about 5, and each time is the mean of two repeats of that run's command.
Before the cases the same repeats took 1.6 s and 1.3 s for 6,900 and
6,774 cycles (``build/signoff/bench_rob_before``, 33.0 s for the twelve
at a load average of about 3). The mutant build was not run with them.

The flush run's row includes the window-entry phase. Its time is the
mean of two runs of one build in the sign-off's simulator, in which the
flush run of the bench before that phase took 1.3 and 1.5 s. With the phase the sign-off's
bench check reports 29.7 s and 31.8 s of RTL simulation for the twelve
(``signoff run signoff/rob.toml --only lock,design,bench --out
build/signoff/bench_after`` and ``bench_final``, load average about 9
and 10), against 27.2 s for the bench before it on the same day
(``build/signoff/bench_before``, about 7). The mutant build was not run
with the phase.

Before the window-entry phase the twelve wall times added up to 25.2 s
in the RTL build and 41.0 s in the mutant build, where the stops run
took 11.5 s of a limit of 32 s a run.
The execution faults outside the window take about 18,400 of the stops
run's cycles. All twelve also pass in the event-driven simulator in four
states (``make bench``), and at 48 and 96 groups (``make
bench-groups``). The sign-off's gate simulation passed with the
window-entry phase at both levels and both revisions on the synthesized
and the final netlists, from three random starts and from all ones (24
of 24 items each, run 59).

The mutant figures of the fixed draw are given below, each from the
mutant check alone (``signoff run signoff/NAME.toml --only mutants --out
build/signoff/FOLDER -j 4``).

========= ================ ============== ============== ======================
level     bench            all (of 30)    control (20)   folder
========= ================ ============== ============== ======================
rob_slice before run 44    66.7%          85%            ``mut_slice_before``
rob_slice run 44           73.3%          85%            ``mut_slice_2``
rob       before run 44    76.7%          65%            ``mut_top_before``
rob       run 44           80.0%          70%            ``mut_top_2``
rob_slice release 1.1      73.3%          80%            run 55
rob       release 1.1      73.3%          55%            run 55
rob_slice window-entry     73.3%          80%            run 59
rob       window-entry     73.3%          70%            run 59
limit                      85%            70%
========= ================ ============== ============== ======================

Release 1.1 changed the draw, because its RTL changed. The rows of runs
55 and 59 come from the whole runs, with the same draw. In run 59 the
window-entry phase catches the three control survivors of release 1.1
in the fault read (slices 3, 5 and 6). As in run 55, one control
mutant of the top is replaced as proved equivalent. Of the eight survivors in all logic at
the slice, all lie in the drain queue logic of section 6, and of its
four in control logic, every one lies in section 6. Of the top's eight
survivors in all logic, six lie in section 6, one is an address gate's
scan enable that only adds loads, and one is a per-index decoder of
section 7. Its six survivors in control logic lie in section 6.

At the slice every mutant is in all eight instances, so a case on one
slot reaches it. At the top each mutant sits in one instance. Before
release 1.1, of the eight slice survivors in all logic and three in
control logic, every one lay in the logic of section 6, and of the
top's six in all logic five lay in section 6 and one was a per-index
decoder of section 7. The scoreboard was seen to fail
once on a planted bad expectation (one mapping bit of one commit
inverted in a copy of the model): the workload run reported the mismatch
and ended with ``BENCH FAIL``.

5 Model decisions
=================

The specification leaves some points open. The readings that the model
takes are listed here, so that a change of the specification changes the
model in one place.

* Decision timing is exact for every group, as the decision table of
  section 6.1 gives it. The interface's "at the earliest" for a group
  that is not the oldest is read as the effect of that table, not as
  freedom to retire later.
* A throttle gap of G holds the next retire until G cycles without a
  retire have passed, so retires are G+1 cycles apart.
* ``alloc_id`` is checked in every cycle in which ``alloc_ready`` is
  high, because it never depends on ``alloc_valid``.
* A register read is performed in an unknown core cycle of its
  transfer, so every value that the register held from 4 cycles before
  ``reg_req`` rose until ``reg_ack`` was seen is accepted. Across a core
  reset, a read acknowledged after the release must give a value held
  after it, also when ``reg_req`` rose less than 4 cycles after the
  release. In cycle D+1 of a split, ``STATUS`` and ``POINTERS`` may
  still count the old tail.
* The core domain's outputs are checked low from 12 cycles after
  ``rst_n`` falls, later than interface section 7 gives. Before that,
  commits and redirects must be the predicted ones or none, and once
  one is missing no later one may appear. ``reg_ack`` is checked low
  from 4 reg_clk cycles after ``rst_n`` falls until the release, and
  ``reg_ack`` and ``reg_rdata`` from the third reg_clk cycle of
  ``reg_rst_n``.
* Once a core reset has dropped ``reg_ack``, the handshake ends when
  ``reg_req`` falls, so the requester may raise the next request at the
  next reg_clk edge whatever ``reg_ack`` does then. After any other
  acknowledge it waits for ``reg_ack`` to fall. A request and its
  acknowledge each cross a two-flop synchronizer, so ``reg_ack`` may
  not rise in the first two reg_clk edges that see a request.
* The testbench requires the same release length for every reset of a
  run.
* An access acknowledged within 4 reg_clk cycles after ``rst_n`` falls
  is taken as performed before the core reset (interface section 6.3),
  so a THROTTLE write acknowledged then reads 0 after the release.
* After a reg_clk reset that cuts a THROTTLE write, either value is
  accepted until the next read of ``THROTTLE`` settles it.
* A dropped record cannot be seen at the ports. The oldest record that
  lands in a cycle always finds an entry, because the entry written to
  the macro in that cycle is free, so a dropped record belongs to a
  group younger than a load-store stop kept in the same cycle, and that
  group is flushed first. The interface's row for a record that finds
  the queue full, and its advice to hold the queue full with four
  younger records, therefore lead to no refetch with code 1 at the
  ports. The model applies the drop rule of specification section 5.4,
  and the overflow run checks that the oldest record is kept.

6 Logic that the ports cannot show
==================================

Some slice and pointer logic is argued to change nothing at the ports
of ``rob`` for any input that the specification allows. Each argument
below rests on a rule of the interface ("ROB-G96 reorder buffer:
interface") or the specification ("ROB-G96 packed-group reorder buffer:
specification") and on a timing window. The runs named in the table
try each argument at its window's edge, and they pass with the mutants
of this logic. The arguments were also checked formally (run 63,
below). None of them is proved without bound, so the mutants stay
listed as survivors.

========================================= ============================================================
logic                                     reason
========================================= ============================================================
drain-queue kill of a flushed group's     The last records of flushed groups land in the flush cycle
entries, and the flush test of a record   D+2, because a completion presented from D+1 on meets the
that lands in the flush cycle             clear (specification section 5.4). At most four entries are
                                          left after edge D+3, and the queue writes one a cycle to the
                                          macro, the last by edge D+7. No group is accepted before D+8
                                          (interface section 5), so a new group reaches the slices at
                                          D+10 and its first record lands at D+11, and that record
                                          overwrites the macro word. The flush run's edge case fills the
                                          queue, sends records on all three ports in every cycle up to
                                          the flush cycle and completions of flushed micro-ops up to
                                          D+7, and allocates the indices again at D+8 or after a core
                                          reset started in the flush cycle, on every slot.
retire rule for a record of the group     A whole commit needs every live slot done before its decision
cleared in its landing cycle              (specification section 6.1), so only a slot younger than the
                                          split slot of the group being split can take a first record
                                          in the decision cycle. The other records that compete then
                                          belong to flushed groups. The entry that the record takes is
                                          written to the macro within four cycles, and its index comes
                                          back only after ``GROUPS``-1 other groups, because the next
                                          group gets the index after the split group (interface section
                                          4). The flush run's edge case sends such a record on slots 1
                                          to 7 with the queue full.
refetch code 1 in the slot status after   A dropped record always belongs to a group younger than a
a drop, and the window's load of the      record of the same slot kept in the same cycle, which stops
code on a drop                            and is split first (interface section 3), so the dropped
                                          micro-op never retires at the head.
window flush clear and slot valid of      The top forms a group's valid from all eight slices
one slice alone                           (specification section 6.1), so a stale window entry or
                                          status valid in one slice is hidden by the other seven until
                                          the allocation overwrites it. A completion for an index that
                                          is not allocated may come at any time and is ignored
                                          (interface section 3). In such a slice it can set done, kind
                                          and a record for that index, but the allocation rewrites done
                                          and kind, and the record ranks behind the record of every
                                          allocated group, because its age is counted from the head.
                                          The window is flushed only in cycle D+2, when every entry
                                          after the step belongs to a flushed or unallocated group and
                                          no allocation is written (interface section 5). The collide
                                          run's stray completions and completions of flushed micro-ops
                                          up to D+7, and the flush run's probes after every split, pass.
enable of the retire output registers     The top reads them only in the cycle after a retire, when
and reset of the live output              both are loaded from the same window entry (specification
                                          section 6.2). All twelve runs pass with the enable stuck at 1
                                          or the reset left out in every slice, the reset also in the
                                          core resets of mid-traffic.
kind test of the fault macro's read       The read is needed only for a group of kind 10 (specification
enable when it reads more, and its term   section 5.3). A mutant that reads for every group, or that
for a head move other than one step       drops the term for other head moves, only adds or keeps reads
                                          whose words are never used, or covers a move that the head
                                          never makes out of reset. An extra read reaches an entry only
                                          for a group whose status is not kind 10, whose code comes from
                                          the status and whose address is not loaded, or for a group
                                          that turns to kind 10 in the edge of its entry, whose landing
                                          record is forwarded over the macro word. Such mutants change
                                          power alone. The comparison with release 1.0 shows no
                                          difference at any port over 40.5 million cycles (run 58,
                                          design review, rows P2 and P5), and all twelve runs pass with
                                          the two mutants applied to every slice. The mutants that drop
                                          the read are caught by the flush run (section 7).
last-group term of the retire permission  When the last group retires and none is accepted in that
                                          cycle, the window entry that the next decision reads belongs
                                          to an index not allocated, since a group accepted later
                                          reaches the slices two edges after its cycle (specification
                                          section 4.2). It is invalid in every slice, so the decision
                                          retires nothing with or without the term.
========================================= ============================================================

The survivors of run 55 in this logic were checked formally at the
ports of ``rob_slice`` (``make formal``, run 63). A miter compares the
slice with one mutant on the same inputs from a common reset, with every
output compared in every cycle, and the inputs from the top follow the
rules of the specification as assumptions. The pointers' term is
checked in the same way at the ports of ``rob`` with its eight slices,
with the register port idle. Every job runs at ``GROUPS`` = 8, with the
mutant on one fixed index, from registers and macro words at zero, one
solver step a cycle. The rules are folded into the property, and each
job runs a cover of its mutant's site, PDR for a proof without bound and
BMC for a bounded one. The slice against an unmutated copy of itself is
proved equal without bound, and the mutant that ``test=flush`` catches in
window entry 1 gives a counterexample at cycle 14.

Under the rules the earliest split is decided in cycle 10 (D), its flush
reaches the slice in cycle 12, the hold-off ends with cycle 17 (D+7), a
group may be accepted in cycle 18 (D+8) and it reaches the slice in
cycle 19. A bound of 20 cycles (0 to 19) thus covers the kill window and
the reallocation of the earliest split, but not the first record of the
reallocated group, whose landing overwrites the macro word, nor the reuse
of an index. What each survivor rests on is given below (run 63). The
site is the first cycle in which the mutant's changed net differs from
the unmutated copy's. PDR was undecided on every survivor within 600 s,
so no result below holds beyond its bound.

========================== ================ ================= ====================================== ======================================
job                        draw in run 55   site reached      formal result (run 63)                 rests on
========================== ================ ================= ====================================== ======================================
drain_kill_mask_one        slice 1          not in 22 cycles  no difference in 20 cycles             argument
drain_kill_mask_zero       slice 22         cycle 14          no difference in 20 cycles             argument
drain_kill_match_zero      slice 7          cycle 14          no difference in 20 cycles             argument
drain_kill_match_one       slice 19         not in 22 cycles  no difference in 20 cycles             argument
drain_kill_or_inverted     slice 18, top 20 cycle 14          no difference in 21 cycles             argument
drain_land_or_inverted     top 24           cycle 12          no difference in 20 cycles             argument
drain_kill_and_inverted    top 26           cycle 14          no difference in 21 cycles             argument
drain_land_constant        slice 9          cycle 13          no difference in 20 cycles             argument
drain_land_retire_one      slice 8, 28      cycle 12          no difference in 20 cycles             argument
window_flush_or_inverted   top 13           cycle 14          differs at the slice's ports, cycle 14 argument (the other seven slices)
status_drop_match_one      top 92, 99       cycle 17          no difference in 20 cycles             argument
status_drop_match_inverted top 106          cycle 17          no difference in 20 cycles             argument
status_drop_and_zero       top 104          cycle 18          no difference in 24 cycles             argument
status_drop_or_zero        slice 102        cycle 18          no difference in 23 cycles             argument
status_valid_one           top 97           cycle 12          differs at the slice's ports, cycle 19 argument (the other seven slices)
status_ahead_one           slice 100        cycle 18          no difference in 24 cycles             argument (extra reads only)
slice_read_enable_inverted top 3            never (PDR proof) no difference in 24 cycles             argument (extra reads only)
window_output_gate_one     slice 98         cycle 11          differs at the slice's ports, cycle 11 argument (the top's registered retire)
window_out_live_reset      slice 105        cycle 11          differs at the slice's ports, cycle 11 argument (the top's registered retire)
pointers_last_group        top 7            cycle 19, rob     no difference at rob in 25 cycles      argument
========================== ================ ================= ====================================== ======================================

Four survivors give counterexamples at the slice's ports that follow
every rule: the window flush clear (a flushed group stays valid in one
entry), the slot valid stuck at 1 (the outputs differ after a flush
that follows the clear of group 1), the output gate enable (the output registers
load without a retire) and the lost reset of ``out_live`` (the live bit
of an entry is loaded during a reset in mid-traffic). At ``rob`` each is
hidden by the argument above, the other seven slices' valid bits or the
top's registered retire, but no check at that level has been run for
them. A head move other than one step is proved never to occur under
the rules, so the read enable's head-move term is never exercised, and
the two read-enable mutants only add reads. Every mutant of this section
stays a survivor.

7 Not covered
=============

The case of a load-store record that is already in the fault macro when
its group enters the window is made by the flush run's last phase. The
model counts a case when the drain queue wrote the record into the macro
at least one edge before the entry, and the group then split at that
slot. Each run prints the counts by slot, record port (0 to 2, beside
completion ports 9 to 11), offset (edges from the write to the entry,
``8+`` for 8 or more) and flushed word, for example ``ENTRY slot 3 port 1
offset 4 flush 0 cases 5``, then the indices reached by slot and a total.
The counts of the flush run in the simulator (``make bench`` and ``make
bench-groups``) are given below.

============= ======= ======= ======= ======= ======= ======= ======= ======= =================
``GROUPS``    slot 0  slot 1  slot 2  slot 3  slot 4  slot 5  slot 6  slot 7  indices per slot
============= ======= ======= ======= ======= ======= ======= ======= ======= =================
120           123     124     122     124     122     122     123     126     120 of 120
96            98      101     97      99      99      98      100     99      96 of 96
48            98      99      97      97      97      97      100     99      48 of 48, twice
============= ======= ======= ======= ======= ======= ======= ======= ======= =================

Every slot has a case of every record port, offset 1 to 4 and flushed
word at each group count, three to eight of each at 120 groups. Offset 1
is a write at the edge of the read itself, the last one that the read
sees. An offset of 0 is taken from the drain queue, not from the macro,
and is made by the flush and overflow runs' queue cases. The other runs
make a few such cases by chance (overflow 17 at 120 groups, the random,
reset and stops runs 0 to 5). The causes of the phase's records are
never zero and never repeat within 255 records, because a skipped read
leaves the last word read, or zero, on the macro outputs, and the
redirect shows only the cause. With random causes, a read enable cut at
one index of slice 5 was missed at 3 of the 120 indices.

The items below are not covered.

* Decoders that act per group index and per port in one slice's slot
  status, at the top, where each mutant sits in one slice. Only the full
  product of slot, index and port (8 x 120 x 9 execution ports, 8 x 120
  x 12 for refetch, 8 x 120 x 3 for drops) finds every such fault, and
  each case needs a split of its own of 17 to 25 cycles, some 400,000
  cycles in all, several times the 40 s allowed. The runs take every pair of
  index and execution port once with the slot turning (1,080 splits),
  every pair of index and slot for a load-store stop and a late slot, a
  refetch or fault outside the window once on every index, and a drop
  in the edge of an older execution fault on every pair of slot and
  record port and once on every index. Bit 3 of slice 4's execution
  cause, cut for one pair of index and port at a time, failed the stops
  run for 2 of 24 sampled pairs, those whose index and port lead the
  sweep to slot 4 with that bit set, and no run failed for the other 22.
* A flush that meets a kept record of a surviving group on its way to
  the fault macro. A split empties the ROB, the last records of flushed
  groups leave the drain queue by D+7, and the next group is accepted at
  D+8 (specification sections 5.4 and 6.3), so no such case exists. The
  flush run makes the nearest one instead, in which the fault word still
  holds a flushed group's record when the new record is written into it
  (``flush 1`` below).
* The 32-bit wrap of ``RETIRED`` and ``FLUSHES``.
* Every throttle value; the runs use 0 to 17, a random upper byte on
  writes, and 255 for two groups.
* A completion presented in the cycle of its group's acceptance, and a
  completion of a flushed micro-op after D+7, which the specification
  leaves out.
* Refetch code 1 at the ports, which cannot occur (section 5).
* Scan shift and the ``shift`` mode, which the project's scan
  simulation covers.
* Inputs that change while ``clk`` is low. The testbench changes them
  after the rising edge only. The clock-gate model, which such a change
  reaches first, is checked with inputs that change in both clock
  phases (``make check-clock-gate``). With the inputs moved to three
  quarters of the period, a change not kept in the testbench, the
  workload, stops and flush runs passed once in the simulator and the
  workload and flush runs in Verilator.
