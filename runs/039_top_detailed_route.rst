==========================================================
Run 39: top detailed route and hand-off files
==========================================================

1 Failures
==========

The first detailed routes of the top ended with markers at the notch
and could not be extracted:

.. code-block:: text

   [WARNING DRT-9950] 320 violations lie between ports or fixed metal and a
   notch of the die, which counts as an obstruction (first: lsf_record[0]).
   [WARNING DRT-9910] 679 violations are left after 8 rounds; this layout does not close.
   [ERROR RCX-0577] 17 faults of the layout; no parasitics are kept.

The markers had four causes, each found in turn:

* The 64 pins of ``lsf_record`` 2 were placed on the notch's west edge
  reaching outward, so they lay outside the L.
* The router takes the notch for a wide obstruction, so a pin on its edge
  breaks the end-of-line keep-out and the 0.072 um spacing beside wide
  metal.
* Pins moved 0.1 um inward met the M4 pads of the via stacks on the M5
  strap beside the notch's west edge (10 shorts).
* The M8 and M9 straps of the two rails stood 0.8 um apart, where the kit
  asks 1.0 um of wires over 1 um wide on a long parallel run (31 spacing
  markers between VDD and VSS).

The quick sign-off of the layout then found the ground rail of the row
under the notch's south edge cut off from the grid:

.. code-block:: text

   fail connected/VSS: 424 pins and shapes are cut off: FILLER_655_2527/VSS,
   FILLER_655_2531/VSS, rebuffer7595/VSS, max_length9671/VSS, ...

That rail lies on the die edge, where the grid puts no via.

2 Fix
=====

* The fault-record pins stand 0.08 um inside the notch's edges. An M4 pin
  lies half way between two rails, and an M5 pin at least 0.15 um from
  an M5 strap.
* The M8 and M9 straps of the two rails stand 1.0 um apart. The VDD straps
  move to x = 6.6 + 21.6k um, and the sign-off feed points with them.
* The row under the notch's south edge is blocked for cells.
* The routed tree of the top's registers came out 22 ps quicker than its
  estimate and the slice branch 3 ps quicker, so the slice pins aim at
  376 ps and the top's registers 13 ps behind the slice registers' mean
  on estimated wires.

3 Result
========

The figures are given below for the layout with the pin and strap fixes
but without the blocked row (run 39a), and for the final layout (run
39b). Run 39a had the clock aims of run 37 and run 39b those of section
2. Setup and hold are the flow's, on extracted parasitics.

=============================== ============ ============
figure                          run 39a      run 39b
=============================== ============ ============
router markers                  384          0
setup WNS at SS (ps)            +26.5        +18.8
setup TNS (ps)                  0            0
hold WNS at SS (ps)             +29.4        +27.7
hold WNS at FF (ps)             +10.9        +10.1
gcell edges short, last route   0            0
cells (no fill)                 19,416       19,639
cell area (um2)                 1,988.9      2,009.5
wire on M2 to M7 (um)           598,004      616,029
detailed route time (s)         459          679 + 3
=============================== ============ ============

The final netlist holds 2,543 hold delay cells (947 ``HB1xp67``, 382
``HB2xp67``, 300 ``HB3xp67`` and 914 ``HB4xp67``), of which 899 are input
port buffers and 783 were added by hold repair on the global routes.

Run 39a's 384 markers are the fault-record pins against the notch, at
0.05 um, which sign-off's routing check does not count. In run 39b the
first call of the router ended with one short at the notch's inner corner
(134.7, 177.0 um, M7), and the second call cleared it in 3 s.

The routed clock of run 39b at SS is given below. The slice registers are
set at their pin's arrival plus the slice's own 233.6 to 255.2 ps.

=============================== ================
figure                          run 39b (ps)
=============================== ================
top registers                   593.6 to 612.9
top registers, mean             605.9
slice clock pins                368.9 to 375.0
slice clock pins, mean          372.0
slice registers                 602.5 to 630.2
flat range                      593.6 to 630.2
flat skew                       36.6
=============================== ================

At FF the top's registers are at 318.7 to 338.0 ps and the slice pins at
200.4 to 207.6 ps, which gives a flat range of 318.7 to 348.7 ps. The
pins of ``u_slice_2`` and ``u_slice_3`` are 1.1 ps under 370 ps. The flat
figures are estimates from the stage's reports, and the project's own
flat clock script was not run.

4 Hand-off and checks
=====================

The final stage wrote ``final.odb``, ``final.def``, ``final.v``,
``final.spef`` and ``chains.txt`` (chains 16 to 19 with 526, 527, 527 and
55 flops), and the GDS was streamed with the kit's cells, the slice's own
GDS and an empty cell for the register file. The timing reports of both
modes are given below (ps).

====== ====== ========= ========= ======== ========
mode   corner setup WNS setup TNS hold WNS hold TNS
====== ====== ========= ========= ======== ========
func   SS     +18.8     0         +27.7    0
func   FF     +249.8    0         +10.1    0
shift  SS     +5263.5   0         +27.7    0
shift  FF     +5586.7   0         +10.1    0
====== ====== ========= ========= ======== ========

The stages were run with the flow's variables from the command line,
because make would have rebuilt the top from its floorplan on the
slice's newer views.

The sign-off groups slack, electrical and clocks, and routing, placement,
macros and grid were run on the final layout. Every check passed, and
each group failed only on its row in the pending list, which says that
the top is not routed:

.. code-block:: text

   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row rob:slack: remove the row
   figures: setup_slack_ns=0.024181 hold_slack_ns=0.01007 clock_latency_ns=0.5647
            clock_skew_ns=0.0249 port_skew_ns=0.0153 clock_slew_ps=25.9

Sign-off's extraction puts the mean of the top's registers at 564.7 ps
at SS, 41 ps under the flow's own figure and under the plan's 580 ps,
while skew and port skew stay small. The DRC, LVS, IR-drop, power and
antenna groups, the project's flat timing and clock scripts, the scan
shift simulation and the equivalence proof of ``final.v`` were not run.
The floorplan check of the project fails on the fault-record pins, which
it expects on the notch's edges themselves.
