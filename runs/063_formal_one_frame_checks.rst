==========================================================
Run 63: formal mutant checks at one solver step a cycle
==========================================================

1 Check
=======

The formal checks of run 61 modelled every clock gate with its latch
and stepped the solver twice a cycle, so 240 s of BMC reached 15 cycles,
short of every window that section 6 of the verification document
argues from. No cover showed a mutant's site reached, and the top's
pointer mutant was not run. This run keeps the miter, the input rules
and the mutants of run 61 and changes the model and the engines.

The slice and the top have one core clock. Every clock gate
(``rob_clock_gate`` around the kit's gate cell) is now an enable on the
registers and macro ports behind it. ``tests/formal/netlist.sh`` reads
the RTL with the gate cell as a black box, and
``tests/formal/rtlil_edit.py`` moves each register or macro port on a
gate's output to the clock and ANDs its enable with the gate's
``ENA | SE``. A gate's latch passes the enable of the cycle before the
edge, so the model is exact, and the edit stops on any other clock
source. ``rtl/`` is not changed. The macro model of the formal flow
(``tests/formal/fakeregfile_128x64.sv``) keeps only the ``GROUPS`` words
that group indices can address, and asserts that every enabled address
is below ``GROUPS``. These assertions are part of every job's property,
so a proof or bound with the cut model holds for the full macro. With
one step a cycle, frame t of a trace is cycle t.

Each job runs three steps in ABC, one thread each:

================ =============================================================== ============
step             engine                                                          limit
================ =============================================================== ============
cover            ``fold``, ``scorr``, then ``bmc3`` on the cover target;          300 s + 600 s
                 ``pdr`` on it if it is not reached
unbounded        ``fold``, ``scorr``, then ``pdr`` on the output comparison      600 s
bounded          the same reduction, then ``bmc3``                               600 s
================ =============================================================== ============

The input rules of ``tests/formal/rob_slice_env.sv`` are written by
``write_aiger`` as AIGER constraints. ``fold`` adds a register that
records whether every constraint has held so far and ANDs it into each
output, so PDR, BMC and the register correspondence (``scorr``) see only
traces that keep the rules, and an invariant that PDR finds may depend
on them. Run 61 folded the rules in the same way, but its unbounded
attempt (``dprove``) ended undecided on every survivor within 45 s.

A cover target is named for each job in ``tests/formal/covers.txt``.
Mostly it is the net that the mutant changes first, compared between
the two copies, so a trace that reaches it shows the mutant's site
exercised under the rules and taking a value that the gold copy does
not. Three jobs cover a condition of the gold copy alone: a dropped
landing record (``unmutated``), the clear of group 1
(``status_valid_one``) and a head move other than one step
(``slice_read_enable_inverted``).

The group count is 8 in every job, and every mutant sits on the one
fixed instance of run 61 (group 2, drain entry 0, record port 0). The
pointers' job compares ``rob`` with its mutant, both with their eight
slices, under the rules of ``tests/formal/rob_env.sv``: one core reset
of eight cycles at the start, the register port idle and reset with the
core (its clock taken as the core clock), completions only after the
core domain has raised ``alloc_ready`` once, with a group index below
``GROUPS`` and not for the group accepted in the same cycle. Its miter
has 33,875 registers, for which ``scorr`` did not finish in 15 minutes,
so it takes the faster ``&scorr`` (33,323 registers left) and a bound of
1,500 s. Three slice jobs and the top's job ran side by side, one thread
each, from commit b9a41a6 for the slice and 2e9c90e for the top.

2 Model checked against the gold design
=======================================

The slice against an unmutated copy of itself is proved equal without
bound, by the register correspondence alone in 9 s: the reduced miter
has no register left and a constant output (``aig 471 471 0 1 0``).
Run 61's two-step model took 36 s of ``dprove`` for the same proof.

The caught mutant ``caught_window_flush_term`` still fails, and BMC
gives its shortest trace at cycle 14::

   Output 0 of miter "caught_window_flush_term/miter" was asserted in frame 14. Time =     0.33 sec

It is the trace of run 61 (cycle 13 there) one cycle later: group 0 is
allocated live in cycle 9, a fault completes it in cycle 10, it splits in
cycle 11, and the flush of groups 1 and 2 in cycle 13 leaves window
entry 1 different in cycle 14. The one cycle is the reset rule's four
low cycles, which are now cycles 0 to 3, where the two-step model
counted the frame before the first edge as one of them.

3 Results
=========

The results are given below. A cover cycle is the first cycle in which
the mutant's changed net differs from the gold copy's. A bound of N
cycles covers cycles 0 to N-1. The solver time is that of the cover,
PDR and BMC steps, in seconds, each including its register
correspondence (10 to 40 s). After the correspondence 2,838 of 3,704
registers remain in the drain-queue jobs and about 1,900 in the others.

========================== ================ ================= ======================== ======================== ===============
job                        draw in run 55   site reached      unbounded (PDR)          bounded (BMC)            solver s
========================== ================ ================= ======================== ======================== ===============
unmutated                  none             cycle 16          proved                   not run                  1 + 9 + 0
caught_window_flush_term   slice 2 (caught) cycle 14          counterexample, cycle 14 counterexample, cycle 14 0 + 24 + 12
drain_kill_mask_one        slice 1          not in 22 cycles  undecided                20 cycles                300 + 636 + 629
drain_kill_mask_zero       slice 22         cycle 14          undecided                20 cycles                0 + 622 + 627
drain_kill_match_zero      slice 7          cycle 14          undecided                20 cycles                1 + 624 + 621
drain_kill_match_one       slice 19         not in 22 cycles  undecided                20 cycles                300 + 625 + 621
drain_kill_or_inverted     slice 18, top 20 cycle 14          undecided                20 cycles (21)           1 + 630 + 633
drain_land_or_inverted     top 24           cycle 12          undecided                20 cycles                1 + 627 + 622
drain_kill_and_inverted    top 26           cycle 14          undecided                21 cycles                0 + 628 + 623
drain_land_constant        slice 9          cycle 13          undecided                20 cycles                1 + 627 + 629
drain_land_retire_one      slice 8, 28      cycle 12          undecided                20 cycles                0 + 621 + 627
window_flush_or_inverted   top 13           cycle 14          counterexample, cycle 20 counterexample, cycle 14 1 + 22 + 14
status_drop_match_one      top 92, 99       cycle 17          undecided                20 cycles                1 + 634 + 627
status_drop_match_inverted top 106          cycle 17          undecided                20 cycles                2 + 624 + 622
status_drop_and_zero       top 104          cycle 18          undecided                24 cycles                1 + 613 + 614
status_drop_or_zero        slice 102        cycle 18          undecided                23 cycles                1 + 610 + 611
status_valid_one           top 97           cycle 12          counterexample, cycle 24 counterexample, cycle 19 0 + 35 + 35
status_ahead_one           slice 100        cycle 18          undecided                24 cycles                1 + 619 + 616
slice_read_enable_inverted top 3            never (PDR proof) undecided                24 cycles                7 + 622 + 622
window_output_gate_one     slice 98         cycle 11          counterexample, cycle 16 counterexample, cycle 11 1 + 13 + 13
window_out_live_reset      slice 105        cycle 11          counterexample, cycle 13 counterexample, cycle 11 1 + 13 + 16
pointers_last_group        top 7            cycle 19, rob     undecided                25 cycles, rob           4 + 654 + 1551
========================== ================ ================= ======================== ======================== ===============

In these traces the earliest split is decided in cycle 10 (group 0
allocated in cycle 9), its flush reaches the slice in cycle 12 (D+2),
the hold-off lasts to cycle 17 (D+7), a group may be accepted again in
cycle 18 (D+8), and it reaches the slice in cycle 19. A bound of 20
cycles therefore covers the kill window and the reallocation of the
earliest split, but not the first record of the reallocated group,
which is the step at which the argument has the macro word overwritten,
nor the kill window of a later split, nor the reuse of an index after
``GROUPS``-1 other groups.

Depth grows slowly with time. The job's own BMC command, run again on
``drain_kill_or_inverted`` with 2,400 s, reached 21 cycles (0 to 20),
one more than in 600 s::

   No output asserted in 21 frames. Resource limit reached (timeout 2400 sec). Time =  2400.11 sec

The covers show each site exercised under the rules. The drain-queue
kill mutants are reached in cycle 14, when the flush of a split decided
in cycle 12 meets entry 0 holding group 2's record. The landing-record
mutants are reached in cycles 12 and 13: a record of flushed group 1
lands in the flush cycle, and a record of the split group 0 lands at
the edge that clears it. The drop mutants are reached in cycles 17 and
18, after records on all three ports in two cycles fill the queue and
one is dropped (the unmutated job's own cover, a dropped landing
record, is reached in cycle 16). The pointers' term is reached in cycle
19 at the top: a group without live slots is accepted in cycle 16 and
retires with no group accepted behind it, and the retire permission
differs in the next cycle. The kill mutants that force the mask bit or the index match to 1
(``drain_kill_mask_one``, ``drain_kill_match_one``) are never reached
within 22 cycles, and PDR on their covers was undecided after 600 s
and again after 2,400 s each. Both need an entry that is neither
flushed nor cleared when a flush arrives, which the argument rules out,
but that is not proved.

The head-move term of the fault read enable is never exercised. The
cover of ``slice_read_enable_inverted`` is a head move other than one
step (``head`` unlike ``h + 1`` while the head steps), and PDR proves
that no trace under the rules reaches it::

   Property proved.  Time =     0.07 sec

This proves, at the slice's ports and 8 groups, the specification's
statement that the head moves by exactly one group. The two read-enable
mutants (``slice_read_enable_inverted`` and ``status_ahead_one``)
therefore only add reads on one-step moves, whose words the argument
shows unused. That part of the argument is not proved. This job was run
again with the final scripts after the cover had been made exact, and
its row gives that run.

One survivor that ran 15 cycles without a difference in run 61 now gives
a counterexample at the slice's ports that follows every rule:

``status_valid_one`` (number 97 of the top's draw), in cycle 19:
groups 0 to 6 are accepted without live slots from cycle 8 and retire
one a cycle, which clears group 1 in cycle 12. Group 7 splits in cycle
17 with index 0 allocated again, and the flush of groups 0 and 1
reaches the slice in cycle 19, in which the outputs of the mutant, whose
group 1 is always valid, differ. The argument of the verification
document's section 6 has the other seven slices hide it at ``rob``.

``window_flush_or_inverted`` (number 13 of the top's draw) differs in
cycle 14, on the trace of run 61 one cycle later. The two output
mutants of the slice's window (numbers 98 and 105 of its draw) differ in
cycle 11, also one cycle later than in run 61, and are again argued
hidden at the top by its registered retire.

4 What failed or went unchecked
===============================

* Unbounded proofs. PDR was undecided on every survivor within 600 s,
  in frames 12 to 15 of its own count (11 at the top). Run again for
  2,400 s on the miter of ``slice_read_enable_inverted`` it stopped in
  frame 15, still undecided. No mutant of section 6 of
  the verification document is proved without bound, and every one stays
  a survivor. The mutant figures (73.3% of 30 at both levels) do not
  change.
* Depth. The bounds reach the kill window and the reallocation of the
  earliest split only, as given in section 3. The overwrite of the
  macro word by the reallocated group's record and the reuse of an index
  are beyond every bound. The results are bounded proofs at the stated
  depth and nothing more.
* Sites not reached. ``drain_kill_mask_one`` and
  ``drain_kill_match_one`` never reach their site within 22 cycles, so
  their bounded results test nothing that differs from the gold copy.
* Top. The pointers' job holds the register port idle, takes its clock
  as the core clock, and has one reset at the start. Throttle settings,
  register accesses and core resets in mid-traffic are not checked
  there. The three mutants that differ at the slice's ports in run 61 and
  the slot-valid mutant, argued hidden at the top by the other seven
  slices, were not run at the top.
* Reset, group count and instances are as in run 61: a reset rule of four
  cycles, registers and macro words from zero, ``GROUPS`` = 8 and one
  fixed instance of each mutant. The design value of 120 was not run.
* The cover step with PDR was added to ``tests/formal/check.sh`` after
  the slice jobs had started. It ran for the two unreached covers with
  the same ABC command that the script now gives, and the other slice
  jobs' steps are the script's as committed. ``slice_read_enable_inverted``
  and the two jobs of section 2 were run again from commit cb1fe82.
* The slice's environment reads its window summaries from the copy
  without the mutant, which is exact until the first output differs.
