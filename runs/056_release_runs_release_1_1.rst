==========================================================
Run 56: release runs of release 1.1
==========================================================

1 Run
=====

Each configuration went through ``signoff run --release`` on a copy of
the build of run 55, from a checkout of main that held the figures of
run 55 in runs/signoff.csv: the slice from commit 7809f55, the slice's
ECO revision from acc1cde, the top from 616c9d7 and the top's ECO
revision from ee694bf. These commits differ from c654376 in records,
documents, the top ECO goal's instance count (414) and, from e774e6a on,
the pending list. Each run started as soon as the whole run of its
configuration in run 55 had been recorded, so the slices' release runs
went beside the tops' whole runs. ``make release-excerpts`` wrote the
verdict lines into runs/release.

2 Result
========

The verdicts are given below. A release run may leave nothing open, so
every configuration fails on its mutants, and the tops also on levels.
Every other check passed, record included, so each release run repeats
the figures of its whole run within 2%.

================= ===================================================
configuration     verdict
================= ===================================================
``rob_slice``     FAIL: 28 passed, mutants failed
``rob``           FAIL: 28 passed, mutants and levels failed
``rob_slice_eco`` FAIL: 29 passed, mutants failed
``rob_eco``       FAIL: 29 passed, mutants and levels failed
================= ===================================================
