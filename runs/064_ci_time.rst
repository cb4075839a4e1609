==========================================================
Run 64: time of CI at four threads
==========================================================

1 CI
====

``make ci`` runs its targets under ``make -j CI_JOBS``. The longest
chain of files runs from synthesis through the slice's layout and its
abstract and timing views to the top's layout and the top's routed
sign-off run and proof. Beside it stand the design runs of both levels
(the top's with coverage and mutants), the early runs on each placed
DEF, the slice's routed run and proof, the floorplan check and its bad
case, the project's own checks on the routed netlists and on their bad
inputs, and the testbench in the simulator at 120, 96 and 48 groups.
CI fails when any of them fails.

The time of each job was measured in two runs at four threads, from a fresh
clone of the branch with an empty build folder and an empty HOME, with
the whole run held to four cores (``taskset -c 0-3``). A timing shell
given to make as ``SHELL`` on the command line logged the start and end
of every recipe line. It is not part of the repository.

2 Run before the change
=======================

Commit 504e854 ran with ``CI_JOBS=2 THREADS=2 SIGNOFF_JOBS=2``. It
failed at 59 min 11 s, when the slice's routed run failed and make
started no more jobs:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 326 s
           fail setup/func/SS: -0.043261 ns (at least 0), cmp_group[36] to u_window.gen_entry[2].code_r[5]$_DFF_P_/D; 247 of 5155 endpoints miss, by 1.37 ns in all

The top's layout and the checks after it were then run by a second
make on the same build, with the same settings, while the top's design
run went on. That make started 532 s after the slice's routed run had
ended, so the times below that follow it are given 532 s earlier, as a
make that goes on after a failure would have run them.

The jobs of the longest chain and of the top's design run are given
below, in seconds from the start.

=============================== ====== ====== ========
job                             start  end    duration
=============================== ====== ====== ========
testbench runs, 120 and 96/48   2      191    189
slice design run                2      355    353
top design run, mutants         355    3551   3196
slice synthesis                 191    218    27
slice layout to final           238    416    178
slice views, three corners      416    536    120
slice GDS, timing reports       536    557    21
slice routed run                557    1758   1202
top layout to final             1758   2814   1056
top GDS, timing reports         2814   2850   36
floorplan check                 1799   2059   260
early runs, slice and top       2850   3161   311
top routed run                  3161   3706   545
routed proofs, own checks       3706   3844   138
=============================== ====== ====== ========

The run would have taken about 3,844 s (64 min), and it was bound by
the second slot, which carried every job but the two design runs one
after the other. Make gives a free slot to the first ready target that
it meets on its way through the list of CI's targets, and a target that
becomes ready later waits for the next free slot. So synthesis waited
191 s behind the twelve testbench runs and the 24 runs at other group
counts, and the slice's routed run (1,202 s) took the slot at 557 s,
while the top's floorplan, whose inputs were complete at 536 s, waited
behind it. The top's design
run, the longest single job, started only after the slice's design run
in the same recipe.

The top's design run is almost all mutants (3,193 s, with the testbench
and coverage, 670 and 687 s, beside them). The slice's routed run
spends 14 minutes in the audit of its constraints, one mode after the
other, after 6 minutes of timing. The top's route took 718 s at two
threads.

3 Changes
=========

Every sign-off run, early run and final own check became a target of
its own, with the same configuration and groups, and ``make ci`` lists
them longest chain first:

- The top's design run starts first, alone, with ``MUTANT_JOBS`` jobs
  (``SIGNOFF_JOBS`` unless set).
- The layout chain follows. Its stages take ``THREADS`` threads.
- Under CI the testbench runs, the bad inputs, the early runs, the
  floorplan check, both routed proofs and the final own checks wait for
  the top's GDS, and the slice's routed run waits for the slice's
  design run. Without that, jobs that are ready while a stage runs take
  the slot that the next stage needs.
- The final own checks run side by side, one job for each check of
  ``make checks``, instead of one loop.

A split of each routed run into its layout and timing groups and its
constraint groups was tried and taken back. Run alone on the slice, the
constraint groups first timed every mode and corner again (6.5 minutes
at one job) and started their audit only then, so the split added work
and shortened nothing. A first ordering let the short checks go once
the top's routing ended. They then took the one free slot in turn, and
the top's GDS had waited five and a half minutes when that run was
stopped. The short checks now wait for the GDS instead.

4 Run after the change
======================

Commit 6b8ddc8 ran with ``make -k ci CI_JOBS=3 THREADS=1
SIGNOFF_JOBS=1 MUTANT_JOBS=2``, which gives two threads to the top's
design run and one to each of two other jobs.

It took 3,363 s (56 min), against about 3,844 s (64 min) before. It
was bound by the top's design run, which ran from 2 to 3,363 s. Every
other job had ended at 2,906 s, so for the last eight minutes only
that run was busy.

The jobs of both runs are given below, in seconds from the start. The
before times after 1,758 s are those of the second make, moved as
section 2 describes.

=============================== ============= =============
job                             before        after
=============================== ============= =============
top design run, mutants         355 to 3551   2 to 3363
slice design run                2 to 355      2 to 454
testbench runs, 120 and 96/48   2 to 191      2713 to 2906
slice synthesis                 191 to 218    2 to 32
slice layout to final           238 to 416    62 to 278
slice views, three corners      416 to 536    278 to 408
slice GDS, timing reports       536 to 557    408 to 441
slice routed run                557 to 1758   454 to 2023
top layout to final             1758 to 2814  441 to 1445
top GDS, timing reports         2814 to 2850  1445 to 1484
top routed run                  3161 to 3706  1484 to 2535
floorplan check                 1799 to 2059  2046 to 2320
early runs, slice and top       2850 to 3161  2320 to 2639
routed proofs, own checks       3706 to 3844  2023 to 2724
whole run                       3844          3363
=============================== ============= =============

The top's layout now ends at 1,445 s instead of 2,814 s. At one thread
the top's route took 905 s (718 s at two), the top's routed run 1,051 s
(545 s) and the slice's 1,569 s (1,202 s), all off the longest chain.
Both builds gave the same routed figures at both levels (top setup
-5.7 ps, hold +9.7 ps, cell area 2,012.3 um2, wire length 619,647 um),
so the thread count did not change the layout.

The top's design run took 3,361 s here against 3,196 s before, because
its two jobs now shared the four cores with two busy jobs for the whole
run. It cannot be shortened from the Makefile. Its mutant check belongs
to the sign-off command and scales only with ``MUTANT_JOBS``. The
floorplan check (274 s, one thread) and the slice's constraint audit
are the next longest jobs and were not changed.

In the timed run the final own checks were eleven jobs, with the flat
timing and clock runs apart, and they ran from 2,624 to 2,724 s. They
now take their list from ``make checks`` (six jobs), so that a check
added there also runs in CI. That last change was not timed.

5 Not measured
==============

Neither run was made on the CI machine, where CI last took 36 minutes
(2,185 s) at the default ``CI_JOBS=3 THREADS=4 SIGNOFF_JOBS=4``. The
defaults give the top's design run four jobs (``MUTANT_JOBS``), as
before, and the gain at those settings is not known.

At four threads the 30-minute aim is out of reach. The top's design run
alone took 53 minutes at two jobs, and the mutant check sets its length.

Both commits fail CI at the 909 ps period of commit 504e854, with the
same figures in both builds, which is why the after run was timed with
make going on after a failure and the before run was completed by a
second make (section 2). The failures below are not listed in
signoff/pending.

============================== =========================================
check                          result
============================== =========================================
slice routed run, slack        setup -43.3 ps, 247 endpoints, -1.37 ns
slice routed run, electrical   ``port_buffers`` at ``cmp_cause[2]``,
                               ``cmp_cause[16]`` and ``cmp_cause[19]``
top routed run, slack          setup -5.7 ps, ``alloc_valid`` to
                               ``u_pointers.tail[2]``
own check ``flat_timing``      setup func ss -12.1 ps, total -527.3 ps
============================== =========================================

The reconstruction of section 2 assumes that a make going on after the
failure would have run the remaining jobs one at a time, as the second
make did. After 3,551 s it would have had two slots, so the 64 minutes
may be a minute or two high.
