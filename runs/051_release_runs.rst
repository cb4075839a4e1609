==========================================================
Run 51: release runs of both revisions
==========================================================

1 Run
=====

Each of the four configurations went through ``signoff run --release``
on the build of run 50. The runs stood in a second clean checkout whose
build folder was a copy of run 50's layouts, synthesis and ECO outputs,
so that they could start while the whole runs of run 50 went on, with
``--out build/signoff/NAME`` and three or four threads each. The slices
went first, so that each top found its slice's runs complete. The
sequence that ``make release`` now runs is the same, into
build/signoff/release.

A release run compares its figures with runs/signoff.csv, so each run
started from the commit that held the records it needed:

============== ======== ============================================
configuration  commit   records it needed
============== ======== ============================================
rob_slice      240d4d2  the slice's rows of run 48, unchanged
rob_slice_eco  90f60b1  the slice ECO's changed-cell count of run 50
rob            90f60b1  the top's rows of run 49, unchanged
rob_eco        f4c8617  the rows of the top's ECO revision of run 50
============== ======== ============================================

The three commits differ in runs/signoff.csv alone.

2 Result
========

The verdicts are given below. The verdict lines are in runs/release.

============== ======= ====== ===============================================
configuration  verdict passed failed
============== ======= ====== ===============================================
rob_slice      FAIL    28     mutants (73.3% of 30, limit 85%)
rob_slice_eco  FAIL    29     mutants (73.3% of 30)
rob            FAIL    28     mutants (80.0% of 30), levels
rob_eco        FAIL    29     mutants (80.0% of 30), levels
============== ======= ====== ===============================================

Every other check passed, record included, so each figure equals the
one recorded in run 50 (or run 48 and 49 for the unchanged rows). A
release run fails what a whole run leaves open, so the mutant check
and, at each top, the levels check fail here. Each top's levels check
read a slice report that had failed (the base top read the slice ECO's
first release run, below), and would have stayed open with any of them,
because no slice run passes.

3 Failed first try
==================

The slice ECO's first release run, from commit 240d4d2, also failed
``record``:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_changed_cells
   SIGNOFF FAIL rob_slice_eco (not signed off): 28 passed; failed: mutants, record; not applicable: antenna, rebuilt, levels, faults

Its goal was changed in run 49 to count added and resized cells, and no
recording run had written that figure before run 50. Once run 50's
slice ECO run had recorded it (0), the release run was repeated from
commit 90f60b1 and passed ``record`` (18 of 18 items).

4 Not run
=========

No release run can pass while the mutant check is below its limit, and
none was run with a changed testbench or design. The top's release runs
were not repeated after the base top's levels check read the slice
ECO's failed first run, since every slice run fails or stays open on
mutants.
