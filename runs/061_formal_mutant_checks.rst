==========================================================
Run 61: formal checks of the surviving mutants
==========================================================

1 Check
=======

The mutant check of run 55 left survivors in the slice logic of
section 6 of the verification document, whose harmlessness was argued
and tried by simulation only. Each survivor of the slice was checked
formally at the ports of ``rob_slice``. A miter
(``tests/formal/rob_slice_miter.sv``) holds the slice and a copy with
the mutant side by side on the same inputs from a common reset, and
asserts every output equal in every cycle once the first reset has been
applied, valid or not, as sign-off counts them. The mutant copy is made
by ``tests/formal/copy_rtl.sh`` from a sed script in
``tests/cases/mutants``. ``make formal`` runs every job, and
``make formal-NAME`` one of them, with the logs under
``build/formal/NAME``.

The slice inputs that the top drives are assumed equal to a small model
of the top in ``tests/formal/rob_slice_env.sv``: head and tail with
phase bits, the retire and split decisions, ``alloc_ready`` with the
flush hold-off, the flush mask and the set of groups held. The retire
and split choices and the top's acceptance are free within the rules
below. Allocation data, completions, causes and fault records are free.
The rules and their sources are given in the following table.

=============================================== =====================================================
rule                                            source
=============================================== =====================================================
``scan_en`` low                                 specification, section 8.1
``rst_n`` low at the first three edges, then    interface, section 7 (shortened, see section 3)
high; in the reset jobs it may fall again for
at least four cycles
no allocation, completion, retire or flush      specification, section 8.2; interface, section 7
until the top leaves reset, three cycles after
the slice's reset input rises
retire only of a group that the top holds and   specification, section 6.1
that this slice shows valid at the offset the
top reads; a split when this slice's entry is
not ready or stops
head steps by one at the edge after a retire,   specification, sections 4.2, 5.5, 5.6 and 6.1
``retire_valid`` and ``retire_group`` one cycle
later
``flush_valid`` two cycles after a split, with  specification, sections 6.1 and 6.3
the groups from the split group's successor to
the old tail; no acceptance from D+1 to D+7; a
group accepted in the decision cycle discarded
allocation in order, one cycle after the top    specification, section 4.2; interface, section 2
accepts it, at most ``GROUPS`` groups held
any completion after release, for any group     interface, section 3; specification, section 3.3
index below ``GROUPS``
no completion of a group in its own cycle of    verification, section 7
acceptance
=============================================== =====================================================

The clock gates are modelled by ``tb/ICGx2_ASAP7_75t_L.sv`` with its
latch, and both macros by ``tb/fakeregfile_128x64.sv``. The miter is
turned into an AIG with one frame for each clock phase, so a clock
cycle takes two frames, and the assumptions become AIGER constraints.
Registers and macro words start at zero in both copies. Two methods of
ABC are run on each job: ``dprove`` (register correspondence between
the two copies, induction and interpolation) for an unbounded proof
within 45 s, and ``bmc3`` for 240 s after the registers that the copies
share have been merged by ``&scorr``. Four jobs ran side by side, one
thread each. The slice against an unmutated copy of itself was proved
equal without bound by ``dprove`` in 36 s.

The group count is 8 in every job, below the accepted range of 48 to
120, so that indices are reused within the bound. A mutant that names
one index, mask bit, drain entry or record port is applied to one fixed
instance: group 2 (for mask bits 82 and 86 of the draw too), entry 0 of
the drain queue, record port 0, and, for the inverted constant bit,
index 3 in place of 2. Bit 4 of the constant would give an index above
8, which never matches. The slice's index logic is the same for every
index apart from the wrap, so the instance stands for the others, but
no other instance was run.

2 Results
=========

The check is shown to fail on a bad input: the mutant that inverts the
term ``flush_mask[g] & (base_group == g)`` in window entry 1 (number 2
of the slice draw of run 55, caught by ``test=flush``) gives a
counterexample at cycle 13. Group 0 is allocated live in cycle 8, a
refetch completes it in cycle 9, it splits in cycle 10, and the flush
of groups 1 and 2 in cycle 12 leaves entry 1 different in the next
cycle.

The results are given below. Every job is at the ports of ``rob_slice``, at
``GROUPS`` = 8, under the rules of section 1 (the last two also with a
reset in mid-traffic), with ``dprove`` for 45 s and ``bmc3`` for 240 s.
The solver time is the two added, in seconds. The job's mutant is in
``tests/cases/mutants/JOB.sed``.

========================== ================ =================================================== =========
job                        draw in run 55   result                                              solver s
========================== ================ =================================================== =========
caught_window_flush_term   slice 2 (caught) counterexample, cycle 13                            84 + 28
drain_kill_mask_one        slice 1          bounded, 15 cycles (31 frames); unbounded undecided 106 + 262
drain_kill_mask_zero       slice 22         bounded, 15 cycles (31 frames); unbounded undecided 105 + 263
drain_kill_match_zero      slice 7          bounded, 15 cycles (31 frames); unbounded undecided 105 + 264
drain_kill_match_one       slice 19         bounded, 15 cycles (31 frames); unbounded undecided 105 + 265
drain_kill_or_inverted     slice 18, top 20 bounded, 15 cycles (31 frames); unbounded undecided 105 + 267
drain_land_or_inverted     top 24           bounded, 15 cycles (31 frames); unbounded undecided 105 + 264
drain_kill_and_inverted    top 26           bounded, 15 cycles (31 frames); unbounded undecided 105 + 265
drain_land_constant        slice 9          bounded, 15 cycles (31 frames); unbounded undecided 105 + 264
drain_land_retire_one      slice 8, 28      bounded, 15 cycles (31 frames); unbounded undecided 105 + 264
window_flush_or_inverted   top 13           counterexample, cycle 13                            105 + 35
status_drop_match_one      top 92, 99       bounded, 15 cycles (31 frames); unbounded undecided 105 + 265
status_drop_match_inverted top 106          bounded, 15 cycles (31 frames); unbounded undecided 105 + 266
status_drop_and_zero       top 104          bounded, 15 cycles (31 frames); unbounded undecided 105 + 266
status_drop_or_zero        slice 102        bounded, 15 cycles (31 frames); unbounded undecided 105 + 270
status_valid_one           top 97           bounded, 15 cycles (31 frames); unbounded undecided 105 + 269
status_ahead_one           slice 100        bounded, 15 cycles (31 frames); unbounded undecided 105 + 266
slice_read_enable_inverted top 3            bounded, 17 cycles (35 frames); unbounded undecided 105 + 263
window_output_gate_one     slice 98         counterexample, cycle 10                            105 + 26
window_out_live_reset      slice 105        counterexample, cycle 10                            28 + 22
pointers_last_group        top 7            not run (needs ``rob`` with its slices), undecided
========================== ================ =================================================== =========

A bounded result of 31 frames covers cycles 0 to 14, and one of 35 frames cycles 0 to 16. Allocation reaches
the slice from cycle 8, and the earliest flush is in cycle 12, as in the
counterexample above.

3 What failed or went unchecked
===============================

* Depth. Three survivors gave counterexamples at the slice's ports
  (section 4). For the others the bound is short of every window that section 6 of the verification
  document argues from. The first flush falls in cycle 12, so a bound of
  15 cycles reaches its cycle D+2 only, not the kill window up to D+7,
  the reallocation from D+8 or the reuse of an index after ``GROUPS``-1
  other groups. These results are proofs bounded at the stated depth and
  nothing more, and the mutants stay survivors.
* Unbounded proofs. ``dprove`` was undecided on every survivor within
  45 s. Its register correspondence proves the slice against itself, but
  it does not use the input rules, on which every argument of section 6
  rests. No other induction was tried.
* Reset. The slice's reset input is low at three edges, not for the
  specification's 32 cycles, and every register and macro word starts at
  zero. Traffic in the two cycles in which a reset in mid-traffic falls
  before the top's own registers are reset is not modelled.
* Group count and instances. All jobs run at ``GROUPS`` = 8 with one
  fixed index, entry and port each, as section 1 gives. The design value
  of 120 was not run.
* Pointers' last-group term (number 7 of the top's draw). Its only effect
  leaves ``rob_pointers`` on ``empties``, which differs whenever the last
  group retires in a cycle without an acceptance, so the ports of
  ``rob_pointers`` do show it and the check needs ``rob`` with its eight
  slices. It was not run, and it stays undecided.
* Reachability. No cover job was run. The counterexample of the caught
  mutant shows allocation, completion with refetch, a split and a flush
  within the bound, but a dropped record (four entries in use) was not
  shown to be reachable in 15 cycles, so the drop mutants may not have
  been exercised at all.
* Method. yosys-smtbmc took 15 minutes for 17 cycles of the slice
  against itself and was dropped for ABC. A first batch of jobs used a
  free index for each mutant, which was folded to a constant when the
  RTL was read, and its results were withdrawn.
* The environment reads this slice's window summaries from the copy
  without the mutant, which is exact until the first output differs.

4 Counterexamples at the slice's ports
======================================

Each counterexample below follows every input rule of section 1. The
cycles are those of the slice's inputs, with ``rst_n`` low in cycles 0
to 2.

``window_flush_or_inverted`` (number 13 of the top's draw, slice 7): the
top accepts groups 0, 1 and 2 in cycles 7 to 9, and they are allocated
live one cycle later each. Port 9 completes group 0 with a fault in
cycle 9, the top splits group 0 in cycle 10, and ``flush_valid`` comes
in cycle 12 with groups 1 and 2 in the mask. In cycle 13 the unmutated
slice has cleared group 2 from window entry 1 and the mutant has not.
At ``rob`` the other seven slices show the group invalid
(specification, section 6.1).

``window_output_gate_one`` (number 98 of the slice's draw): group 0 is
allocated in cycle 8 and forwarded into the window. In cycle 10 the
mutant's output registers load the entry of ``retire_group`` 0 without
a retire, and the unmutated slice keeps them. Any cycle without
``retire_valid`` in which that entry changes shows it. At ``rob`` the
commit and redirect registers take these outputs only in the cycle
after a retire (specification, section 6.2).

``window_out_live_reset`` (number 105 of the slice's draw): the slice's
reset input falls again in cycle 8 while group 0's allocation still
arrives from the top's register, which is reset one cycle later. In
cycle 10 the output gate is open in reset, and the mutant loads the
live bit of group 0's entry where the unmutated slice loads 0. At
``rob`` the commit mask is ``out_live`` gated by the top's registered
retire, which is reset to 0.

