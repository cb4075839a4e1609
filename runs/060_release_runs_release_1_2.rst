==========================================================
Run 60: release runs of release 1.2
==========================================================

1 Run
=====

Each configuration went through ``signoff run --release`` on a copy of
the build of run 59, from a checkout of main that held the figures of
run 59 in runs/signoff.csv: the slice from commit 8083fd4, the slice's
ECO revision from da68bf3, the top from 819a2b4 and the top's ECO
revision from 3deeeed. These commits differ from 1233317 in records,
documents, the pending list, the formal checks of run 61 and the
window-entry phase's second lap below 96 groups, which changes no run at
120 groups. Each run started as soon as the whole run of its
configuration in run 59 had been recorded, so the release runs went
beside the later whole runs. ``make release-excerpts`` wrote the
verdict lines into runs/release.

2 Result
========

The verdicts are given below. A release run may leave nothing open, so
every configuration fails on the share of the whole draw (73.3% of 30,
at least 85%), and the tops also on levels, since the slice is not
signed off. The control shares pass (80% at the slice, 70% at the top).
Every other check passed, record included, so each release run repeats
the figures of its whole run.

================= ===================================================
configuration     verdict
================= ===================================================
``rob_slice``     FAIL: 28 passed, mutants failed
``rob``           FAIL: 28 passed, mutants and levels failed
``rob_slice_eco`` FAIL: 29 passed, mutants failed
``rob_eco``       FAIL: 29 passed, mutants and levels failed
================= ===================================================

Against release 1.1 (run 56) the tops no longer fail on the control
share. The top's release run came from a commit without the pending row
of the control share, which the whole run of run 59 had failed on.
