==========================================================
Run 67: release run of the slice of release 1.3
==========================================================

1 Run
=====

``make release-rob_slice`` ran ``signoff run --release`` on the slice
of release 1.3, on a copy of the clean build of run 66 (commit
a81e8c0) in a checkout of commit de0508f, which holds the slice's
recorded figures of run 66 and differs from a81e8c0 in records,
documents, the pending list's texts and the top's ECO budget. The
release runs of ``rob_slice_eco``, ``rob`` and ``rob_eco`` need the
whole runs of run 66 that had not ended, and were not made.

2 Verdict
=========

The verdict lines are in runs/release/rob_slice.txt:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1913 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL rob_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars leave nothing open, so the mutant share of the whole
draw (73.3% of 30, limit 85%) fails, as in release 1.2 (run 60). Every
other check passed, the record check among them: the run's figures lie
within 2% of the rows that run 66 wrote.
