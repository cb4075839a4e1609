==========================================================
Run 57: SLVT share of the slice and the top's insertion
==========================================================

1 Run
=====

Release 1.1 left the slice at 27.9% SLVT (limit 28%, release 1.0
17.4%) and the top's registers at a routed mean insertion of 574.3 ps,
under the plan's 580 to 640 ps. Both were traced to the layout, and
both layouts, both ECOs and the project's own checks were built again
(``make rob_slice-final rob-final eco checks-final checks-eco`` in a
working build, commits 74bc8cf and d761c16, RTL of release 1.1).

2 SLVT cells of the slice
=========================

Each SLVT cell of the routed slice of release 1.1 was grouped by the
start point of the worst path through it, and likewise for release 1.0.
The new read logic of release 1.1 (the kind test of group h + 3 and its
group decode) is not where they sit.

============================================ ============ ============
start point of the worst path                release 1.0  release 1.1
============================================ ============ ============
completion group inputs (``cmp_group``)      2,376        4,411
allocation valid and index                   280          530
completion valid, fault and cause            250          562
head copy ``h``                              19           94
kind flops of the slot status                0            0
all SLVT cells                               4,021        6,437
============================================ ============ ============

By end point the growth is in the slot status's cause flops (796 to
2,250), its group clock gates (486 to 859) and kind flops (921 to
1,176), and the drain queue's landing valid (310 to 674). The cells
entered at the clock tree stage. After placement both releases stood at
22 to 24% SLVT. Setup repair after the tree then took release 1.1 from
4,821 to 6,305 SLVT cells, where it had taken release 1.0 from 5,283 down
to 5,018. Its first sizing step swaps thresholds over whole failing cones
in both directions (11,867 threshold changes in release 1.1, 16,722 in
release 1.0), so the share that it leaves moves from build to build by
more than the margin under 28% allows. The repair's own log gives the
figures below for the clock tree stage of release 1.1.

=============================== ========== ========== ==========
step of setup repair            worst      total      failing
                                slack (ps) (ps)       endpoints
=============================== ========== ========== ==========
before repair                   -10.6      -205.7     30
after the first sizing step     +19.5      -16.0      8
=============================== ========== ========== ==========

In that stage repair resized 14,069 cells, 11,867 of them to another
threshold.

The final stage's swap back to LVT then stopped at its 15 ps setup floor
on the drop path from ``u_drain.gen_land[1].group_r`` to
``u_status.gen_group[59].ecause_r`` (15.4 ps), at 27.9%.

Setup repair now runs twice at placement, clock tree and global route,
first with every SLVT cell barred, so that sizing and buffering in LVT
close what they can, and then with SLVT allowed for the endpoints that
still miss (``repair_setup_lvt_first`` in the flow library). The top's
repairs take the same step.

3 Insertion of the top's registers
==================================

The clock stage aims the top's registers at the slices' registers' mean
(slice pin plus the slice's own insertion), and its estimate for them
was 592.9 ps in release 1.1, which routing took down to 572.8 ps (the
layout's report) and 574.3 ps (sign-off's clocks). Runs 53 and 55 both
saw a drop of 19 to 21 ps. The top's registers are now aimed 12 ps
behind the slices' registers (``clock_top_lead``), so that the routed
mean lands inside the plan. The slices' paths into the top gain 12 ps,
and the top's paths into the slices lose them.

4 Result
========

The figures of the layouts and the project's own checks are given below
(release 1.1 from run 55).

=================================== ============= =============
figure                              release 1.1   this run
=================================== ============= =============
slice SLVT share                    27.9%         10.7%
slice setup, layout's final report  +15.4 ps      +25.1 ps
slice hold at FF, layout's report   +10.3 ps      +9.7 ps
slice cells (no fill)               23,679        24,116
top SLVT share                      25.0%         3.0%
top setup, layout's final report    +25.2 ps      +43.7 ps
top hold at FF, layout's report     +9.9 ps       +10.6 ps
top instances (no fill)             20,708        19,332
SLVT share, eight slices and top    27.7%         10.1%
top registers, routed, SS           555.7 to      573.4 to
                                    587.2 ps      602.0 ps
top registers, mean, SS             572.8 ps      591.1 ps
slice clock pins, SS                341.1 to      359.0 to
                                    349.3 ps      369.8 ps
slice registers behind the pin, SS  233.6 to      204.6 to
                                    255.2 ps      229.8 ps
flat setup, SS (own check)          +15.4 ps      +52.8 ps
flat hold, FF (own check)           +9.9 ps       +7.5 ps
next-head loop, SS (own check)      +119.3 ps     +131.9 ps
flat insertion, SS (own check)      606.8 ps      614.6 ps
flat skew, SS (own check)           41.8 ps       47.9 ps
ECO top: changed cells              6 of 20,708   6 of 19,332
ECO top: setup, layout's report     \-            +9.3 ps
ECO top: flat setup, SS             +4.4 ps       +17.9 ps
ECO top: flat hold, FF              \-            +4.8 ps
=================================== ============= =============

Sign-off's slack, power and clock checks alone (``--only``) on these
layouts gave, at the slice, +27.9 ps of setup, +7.6 ps of hold and
22.003 mW (release 1.1: 22.053 mW), and at the top +49.4 ps of setup,
+9.8 ps of hold and a port-register mean of 590.3 ps at SS. The top's
power in that partial run left the slices out, because they count from
the slice's whole run, and it is not a figure of this record.

The slice's internal insertion fell with its smaller tree (two delay
buffers where three were needed), from 242.7 to 217.2 ps, still inside
its 210 to 250 ps. The slice pins then reach 359.0 to 369.8 ps, just
under the plan's 370 to 390 ps, and the flat insertion stays 25 ps under
640 ps. The flat hold at FF fell by 2.4 ps at the base and to 4.8 ps in
the ECO revision, on paths from the top's registers into the slices, as
expected from the 12 ps shift. The mutant, coverage and bench checks are
not part of this run.
