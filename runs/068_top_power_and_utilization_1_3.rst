============================================================
Run 68: the tops of release 1.3, block power and utilization
============================================================

1 Run
=====

The whole runs of ``rob`` and ``rob_eco`` that run 66 had not ended
were made on its build (commit a81e8c0 design, copied build folder,
nothing rebuilt), from a checkout of commit 699e4cc, at four jobs each.
CI of the records of run 66 had failed on the floorplan check, and the
ECO revision's whole run failed the block's power goal. Both are
described below with the fixes that followed.

2 Utilization of the slice
==========================

CI of commit 699e4cc failed on one item of the floorplan check:

.. code-block:: text

   FAIL  slice: utilization of the synthesized netlist 63.9%  (target 62%)
         slice: placed utilization 72.9% of a 122.256 x 41.040 um core, aspect 2.88

The slice's outline was fixed at RTL freeze from the synthesis at
952 ps (62.3% in release 1.2). At 909 ps the slice is synthesized with
a price on switching power (run 62), which adds cells. The synthesis
settings below were each tried on the same RTL and constraints
(synthesis estimate of area, then the utilization of the fixed core).

================================================== ======== ===========
synthesis at 909 ps                                cells    utilization
================================================== ======== ===========
plain (no power price)                             18,748   62.7%
plain, best of four tries                          18,601   62.6%
power price 0.25                                   18,973   63.1%
power price 0.25, best of four tries               18,974   63.1%
power price 0.5                                    19,007   63.3%
power price 0.75                                   19,039   63.5%
power price 1 (release 1.3)                        19,309   63.9%
power price 1, highest effort                      19,289   63.9%
power price 1, best of four tries                  19,291   63.9%
power price 1, goal of least area                  19,703   64.6%
power price 2                                      20,530   65.4%
================================================== ======== ===========

Only the plain synthesis meets the target within the check's 1 point.
It was laid out with the slice's flow of release 1.3 and measured by
sign-off's power check (``signoff run --only power``):

.. code-block:: text

   figures: power_mw=22.939

That is over the slice's goal of 22.8 mW, and eight such slices would
take the block over 195.0 mW. The power goal is a sign-off limit and
the utilization a sizing target of the outline at RTL freeze, so the
power price stays and the utilization stands in signoff/pending as
``slice_utilization`` with its figure. The floorplan check now reports
a failed item whose key is listed there as a listed miss, as the
project's other checks do, and its bad case shows that a listed item
does not hide the others (19 failed, 1 listed miss). CI then passed in
a fresh clone with an empty home folder, in 39 minutes (commit
974f442).

3 Whole runs of the tops on the build of run 66
===============================================

.. code-block:: text

   SIGNOFF OPEN rob (not signed off): 27 passed; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 195.1 (at most 195)
   SIGNOFF FAIL rob_eco (not signed off): 27 passed; failed: goals; open: mutants, levels; not applicable: antenna, rebuilt, faults, record

The base draws 194.87 mW and the ECO revision 195.10 mW, whose moved
commit nets add 0.23 mW of switching power. The top's own cells draw
13.97 mW against 11.27 mW in release 1.2. The growth is in the
buffers, grouped below by the register or port where each buffer's
chain starts (mW, sign-off's instance file at TT on the workload).

========================================== ========== ==========
chain starts at                            1.2        1.3
========================================== ========== ==========
completion group registers to the slices   0.986      1.636
allocation strip registers                 1.946      2.356
completion cause registers to the slices   0.840      1.244
slice outputs                              1.415      1.705
all buffers, inverters and delay cells     6.981      9.185
========================================== ========== ==========

The period alone accounts for 5% of this. The rest is the sizing that
setup repair gave the broadcasts at 909 ps, with 2,385 SLVT buffers
where release 1.2 had 359. The slice's route stage gives slack beyond
its margin back for power, and the top's did not.

4 Power recovery at the top
===========================

The top's route stage now runs the slice's power recovery in its
second repair: cells with setup slack beyond 15 ps give it back, with
the clock gates kept. The top was routed again from the clock stage of
run 66 (same placement and tree) in a working build, and each layout was
judged by its final report and by sign-off's power check
(``signoff run --only power``).

================================================ ======== ======== ====== ========= ==========
top layout                                       setup    hold FF  SLVT   cell area block
                                                 ps (SS)  ps       share  um2       power mW
================================================ ======== ======== ====== ========= ==========
run 66 (no recovery)                             +36.9    +10.1    19.8%  2,314.0   194.87
recovery                                         -25.6    +10.8    7.3%   1,794.8   -
recovery, repair prices power                    -12.2    +10.6    5.9%   1,772.0   192.14
recovery, flush-mask cells kept (release 1.3)    +30.0    +10.2    11.9%  1,838.9   192.20
================================================ ======== ======== ====== ========= ==========

Both of the first two layouts missed setup only on the flush mask into
the two far slices of the west leg (eight and four endpoints):

.. code-block:: text

   -25.6   u_flush_mask.flush_mask$_DFF_P_ -> u_slice_7/flush_mask[*]
   -24.7   u_flush_mask.flush_mask$_DFF_P_ -> u_slice_6/flush_mask[*]

The recovery judges cells on the global routes and keeps 15 ps there,
so detailed routing made these wires about 40 ps slower than their
estimate. The 970 cells between the mask registers and the slice pins
are now kept at their repaired sizes during the recovery, and every
endpoint then meets setup. The layout whose repair also prices power
was stopped before it routed with the kept cells. Without them it had
saved about as much (192.14 mW), so the simpler setting was kept. The ECO on the new base
changes no instance of 18,823 (budget 376), no clock tree cell and no
flop.

The project's own checks on the new top, both revisions, all pass
(``make checks``, ``make checks-eco``):

========================================= ============== ==============
figure                                    run 66 top     release 1.3
========================================= ============== ==============
flat setup at SS, base / ECO              +25.3 / +26.2  +29.9 / +29.9
flat hold at FF, base / ECO               +10.1 / +10.1  +10.2 / +10.2
next-head loop, flat at SS                +88.9          +87.0
flat insertion / skew at SS               619.9 / 49.3   613.7 / 41.1
slice clock pins at SS                    359.2 to 376.4 364.0 to 365.7
top registers, mean at SS                 583.0          584.8
record-gate enables at 50%                +66.8 to +81.4 +60.2 to +69.5
worst completion register at 50%          +48.6          +48.6
worst commit output at 50%, ECO           +95.4          +71.4
SLVT share, top / all cells               19.8% / 9.5%   11.9% / 8.9%
========================================= ============== ==============

The clean build of these layouts from commit 44d251d is described in
section 6.


5 Whole runs of release 1.3's top
=================================

The whole runs of ``rob`` and ``rob_eco`` were made again on a build of
commit 44d251d, a copy of the build of run 66 in which only the top's
route stage and what follows it were redone, at four jobs each, with
``--record``:

.. code-block:: text

   PASS  power        4 of 4 items passed, 714 s
   PASS  ir           2 of 2 items passed, 1240 s
   SIGNOFF OPEN rob (not signed off): 27 passed; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  frozen       8 of 8 items passed, 68 s
   SIGNOFF OPEN rob_eco (not signed off): 28 passed; open: mutants, levels; not applicable: antenna, rebuilt, faults, record

Sign-off's figures against the top of run 66 are given below.

=================================== ================ ================
figure                              run 66 top       release 1.3
                                    base / ECO       base / ECO
=================================== ================ ================
block power at the workload (mW)    194.87 / 195.10  192.20 / 192.43
top's own cells (mW)                13.97            11.30
setup at SS (ps)                    +43.0 / +42.8    +22.7 / +22.7
hold at FF / SS (ps)                +10.0 / +18.6    +10.0 / +26.7
static drop VDD / VSS               1.80% / 1.41%    1.80% / 1.40%
clock latency / skew (ps)           582.3 / 23.7     582.9 / 22.1
top's cell area (um2)               2,196.2          1,721.0
=================================== ================ ================

The worst setup path at sign-off now runs from the completion fault
register ``u_io.slice_cmp_fault[8]`` to ``u_slice_7/cmp_fault[8]``, a
broadcast to the far slice of the west leg, as the flush mask is.
Coverage (lines 100%, branches 99.4%), the
mutant figures (73.3% of 30, control 70%) and the survivors equal those
of the run 66 top. The power profile is in runs/power/rob.txt.

6 Clean build and CI
====================

The layouts of commit 44d251d (the flow of a27c9a2) were built by
``make rob-final eco`` from a clean checkout with an empty build folder,
at four threads. Their DEF, netlist, parasitics and final report equal
those of the working build on which the whole runs below were made, at
both levels and in both revisions (checksums of the files without their
comment lines). Sign-off was not run on that build. CI passed in a
fresh clone with an empty home folder on commit 974f442, in 39 minutes
at three jobs beside the two whole runs of section 3, and on commit
44d251d, in 37 minutes at two jobs beside the two whole runs of
section 5.

7 Release runs
==============

``signoff run --release`` was made on the slice's ECO revision, on the
build of run 66 from commit 699e4cc, and on both revisions of the top,
on the build of section 5 from commit 8354713, which holds the rows
that section 5 recorded. The verdict lines are in runs/release:

.. code-block:: text

   SIGNOFF FAIL rob_slice_eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL rob (not signed off): 28 passed; failed: mutants, levels; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL rob_eco (not signed off): 29 passed; failed: mutants, levels; not applicable: antenna, rebuilt, faults

The release bars leave nothing open, so the mutant share of the whole
draw fails at every configuration, and the levels check at the tops,
as in release 1.2 (run 60). The record check passes at all three (18,
18 and 19 figures within 2% of the recorded rows). With the slice's
release run of run 67, every configuration of release 1.3 has had its
release run.

8 Not done
==========

No whole ``make signoff`` was run from a clean checkout of the final
commit. The slice's two whole runs are those of run 66's clean build,
whose slice the final commit keeps, and the top's were made on a copy
of that build in which the top's route stage and what follows it were
redone. The clean build of section 6 repeats those layouts, but
sign-off did not run on it.

