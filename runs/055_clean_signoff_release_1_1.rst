==========================================================
Run 55: make signoff of release 1.1 from a clean checkout
==========================================================

1 Run
=====

``make signoff SIGNOFF_RECORD=--record`` ran from a clean checkout of
commit c654376 with an empty build folder. The synthesis, both layouts,
both ECOs and the slice views took about 15 minutes. The four whole
sign-off runs then went two at a time with four threads each, slice
first, in about 2 hours 40 minutes (2 hours 46 minutes for the whole make signoff), on a machine that also ran CI and
the release runs of run 56 from the second hour on. The routed proofs,
the own checks of both revisions, the pictures, the excerpts and the
power profiles followed.

2 Result
========

Both levels of both revisions reached GDS with no router marker and no
DRC finding. The figures are given below.

======================================= ========= ========= ========= =========
figure                                  rob_slice rob       slice ECO top ECO
======================================= ========= ========= ========= =========
verdict                                 OPEN      FAIL      OPEN      FAIL
checks passed                           27        27        28        28
open or failed                          mutants   mutants,  mutants   mutants,
                                                  levels              levels
power at the workload (mW)              22.05     189.15    22.05     189.37
setup slack at SS (ps)                  +28.5     +28.8     +28.5     +13.4
hold slack, worst corner (ps)           +9.1      +9.7      +9.1      +9.7
clock latency, mean (ps)                235.9     574.3     235.9     574.6
clock skew (ps)                         20.9      32.6      20.9      32.6
static IR drop, VDD (%)                 0.93      1.76      0.93      1.76
mutants, all / control (%)              73.3 / 80 73.3 / 55 73.3 / 80 73.3 / 55
changed instances                       -         -         0         6
======================================= ========= ========= ========= =========

The top's whole run failed on the control share of its mutants (55% of
20, limit 70%), which release 1.0 had passed at 70%. The new logic of
the slice changed the draw, and three of the nine control survivors
drop the read of a record that is already in the fault macro when its
group enters the window, a case that the locked testbench never makes
in those slots (verification section 7). CI of the same commit found
it first, and the pending list names it since commit e774e6a, after
this run had started.

The project's own checks passed on both revisions: four-state reset on
every netlist, SLVT share (slice 27.9%, top 25.0%, all 27.7%), flat
setup (+15.4 ps base, +4.4 ps ECO), flat hold at FF (+9.9 ps), the
next-head loop (+119.3 ps from ``u_slice_7`` to ``u_pointers.head``),
flat insertion (606.8 ps) and skew (41.8 ps), scan shift through every
chain, the ECO revision's 50% port budgets, and each check's bad input.

3 Against release 1.0
=====================

Power fell by 11.1% a slice and 10.7% for the block. The slice's setup
and hold are within a few ps of release 1.0. The top gained 2.5 ps of
setup and 0.8 ps of hold, and its skew fell from 43.0 to 32.6 ps with
the balanced tree (run 53), while its mean insertion fell from 587.3 to
574.3 ps, under the plan's 580 ps. The static drop fell with the power,
to 1.76% on VDD. The SLVT share rose at the slice from 17.4% to 27.9%
(run 54).

4 Not run
=========

The ECO configuration's goal on changed instances was stated as 431
(from the count of the first build of run 54) when this run started,
and was set to 414 (2% of 20,708) after it. Both hold with 6
changed cells.
