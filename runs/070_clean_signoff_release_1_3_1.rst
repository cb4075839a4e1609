==========================================================
Run 70: make signoff and release runs of release 1.3.1
==========================================================

1 Build
=======

Release 1.3.1 had no single clean ``make signoff``: in run 69 the
layouts and the slices' whole runs came from a clean checkout of commit
31edef1, and the top's final stage onward was redone at commit 3b9e104
on a copy of that build. ``make signoff SIGNOFF_RECORD=--record`` was
now started from a clean checkout of commit bc0088a with an empty build
folder, at four threads. Its design, constraints, scripts, tests and
sign-off configurations equal those of commit 3b9e104; the commits
between them change documents, run records and the pending list's text.

Synthesis, both levels' layouts and both ECOs took 26 minutes. Every
routed DEF, netlist and parasitics file of both levels and both
revisions equals the one of run 69 (checksums), so the layout is
deterministic across the two builds.

=============================== ============= =============
file                            run 69        run 70
=============================== ============= =============
``rob_slice/layout/final.def``  e2f89e532bab  e2f89e532bab
``rob_slice/layout/final.spef`` 2d5a523b8b65  2d5a523b8b65
``rob/layout/final.def``        81cc5e1efe3b  81cc5e1efe3b
``rob/layout/final.v``          f208795d03ce  f208795d03ce
``rob/layout/final.spef``       314dece2a6b0  314dece2a6b0
``eco/rob/final.def``           61a9df43fb26  61a9df43fb26
=============================== ============= =============

The table gives the first 12 hexadecimal digits of each file's MD5 sum.

2 Whole runs
============

The four whole runs ended as below, the slice's after 38 minutes and
the last top's 3 hours after the start, with the routed proofs and the
project's own checks beside them. The pictures that ``make images``
drew equal the committed ones.

.. code-block:: text

   SIGNOFF OPEN rob_slice (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rob_slice_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rob (not signed off): 27 passed; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN rob_eco (not signed off): 28 passed; open: mutants, levels; not applicable: antenna, rebuilt, faults, record

Every figure that sign-off recorded equals run 69's, so runs/signoff.csv
is unchanged: slice power 22.613 mW, setup +20.4 ps, hold +9.0 ps; block
power 193.51 mW at the base and 193.73 mW at the ECO revision, top
setup +34.3 ps, hold +9.7 ps at FF. The mutant shares are 73.3% of 30 at
both levels with the same survivors, control 80% at the slice and 70%
at the top. The routed proofs of both levels and revisions end
EQUIVALENT, and the project's own checks on both revisions pass with
the figures of run 69 (flat setup +30.0 and +31.3 ps, flat hold at FF
+3.9 and +4.0 ps, next-head loop +91.1 ps, flat insertion 619.6 ps,
skew 48.9 ps, SLVT 17.8% at the top and 9.3% over all cells, scan shift
through all 20 chains, ECO port budgets at 50%), and every bad input
fails.

3 Release runs
==============

Each release run was started as soon as its configuration's whole run
had ended, beside the other whole runs, on the same build.

.. code-block:: text

   SIGNOFF FAIL rob_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL rob_slice_eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL rob (not signed off): 28 passed; failed: mutants, levels; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL rob_eco (not signed off): 29 passed; failed: mutants, levels; not applicable: antenna, rebuilt, faults

A release run may leave nothing open, so each fails on the mutant share
(22 of 30 caught at each, with the survivors of the whole runs) and the
tops also on the levels check, which waits for the slice. The record
check, which compares each run's figures with runs/signoff.csv, passes
at all four (17, 18, 18 and 19 items). The last release run ended 4
hours 12 minutes after the start of ``make signoff``. ``make
release-excerpts`` then wrote the verdict lines to runs/release.

4 Late change by name
=====================

``make eco-timing`` now reports the top's late-change paths at 50% on
the routed base and on the ECO revision (SS, the routed database and
its parasitics, the base's constraints and then the ECO's port
budgets). Lines of its output on this build are given below.

.. code-block:: text

   Revision base, SS, completion and commit budgets of 50%
   record gate 0 enable                 98.7 ps  cmp_valid[9] -> u_io.g_record[0].u_record_gate.u_icg/ENA
   record gate 1 enable                 93.3 ps  cmp_valid[10] -> u_io.g_record[1].u_record_gate.u_icg/ENA
   record gate 2 enable                 78.4 ps  cmp_data[208] -> u_io.g_record[2].u_record_gate.u_icg/ENA
   completion input to a register      152.6 ps  cmp_data[62] -> u_io.cmp_slot_q[10]$_DFF_P_/D
   commit output                        95.2 ps  u_io.commit_mapping[67]$_DFF_P_/QN -> commit_mapping[67]
   Revision eco, SS, completion and commit budgets of 50%
   record gate 2 enable                 78.4 ps  cmp_data[208] -> u_io.g_record[2].u_record_gate.u_icg/ENA
   completion input to a register      152.6 ps  cmp_data[62] -> u_io.cmp_slot_q[10]$_DFF_P_/D
   commit output                        74.6 ps  u_io.commit_mapping[67]$_DFF_P_/QN -> commit_mapping[67]

The record-gate enables equal those of run 69 (+98.7, +93.3 and +78.4
ps at both revisions), and so does the ECO's worst commit output
(+74.6 ps). The moved commit pins cost the commit outputs 20.6 ps.
Run 69's timing script, which was outside the project, gives the same
figures on this build.

The worst completion register also equals run 69's: that run's own log
read +152.6 ps, and its record and the ECO document had +162.3 ps,
which was miscopied and is corrected in both.

5 Sign-off's pending rows tried again
=====================================

Both rows of the sign-off command (version 1.6d) hold on the build of
run 69, whose layouts equal this run's:

* With an empty constraint file (only ``set_units -time ps``) in place
  of the ECO's port budgets, the top's ECO configuration passed its
  ``sdc`` check (21 of 21 items) with ``set_input_delay 0.363600`` (40%
  of 909 ps) on ``cmp_valid[0]`` in its timing files, so the locked 40%
  entries still bind ahead of the ECO's 50%.
* With its frozen start set to the base's routed database, the
  ``frozen`` check stopped at once:

  .. code-block:: text

     ERROR frozen       0 of 1 items passed, 12 s
             error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

6 CI
====

``.ci/run`` passed on commit 7640b9e in a fresh clone with an empty
home folder and build folder, at three jobs with no other run on the
machine, in 2,292 s (38 minutes), against the aim of 30 minutes.

7 Not done
==========

No testbench change was made, so the mutant survivors stand as in run
69, and no layout was changed.
