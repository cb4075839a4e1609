==========================================================
Run 13: slice electrical checks at sign-off
==========================================================

1 Purpose
=========

The first routed slice (run 12) was given to the sign-off groups slack,
electrical and clocks, and to routing, placement, macros and grid.

2 Result
========

Slack and clocks passed, and so did the four layout groups. The
electrical group failed on two items:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_fault_sram.u_read_gate.u_icg/SE
        0.3372 ns (at most 0.32)
   fail port_buffers: 269 ports meet logic with no buffer or pad between:
        alloc_index[0], alloc_index[1], alloc_index[5], alloc_index[6],
        alloc_valid and 264 more

The slow pin is the test enable of the fault macro's read gate. Its
branch of the ``scan_en`` tree was built in placement, while the gate
sat beside its enable logic at x = 18 um. The tree builder then moved
the gate next to the fault macro at x = 112 um, and left a 96 um
branch (27 fF of wire) on one ``INVx2``. Design repair after the tree
passed the net by, because the functional constraints hold ``scan_en``
at 0 by case analysis. The flow had no step that buffers the ports, so
every port that repair had left alone met logic directly.

3 Fix
=====

* Placement puts a buffer on every port (566 inputs and 121 outputs).
* The layout stages release the case analysis on ``scan_en`` after
  reading the constraints, so design repair works on its tree. The
  reports of the final stage and sign-off still hold it in each mode.
* Design repair keeps 15% of the slew and load limits in hand.

The second quick run passed the slew items, but two ports were still
bare (``cmp_cause[14]`` and ``cmp_cause[1]``): setup repair had taken
out their port buffers and fed the logic from its own new buffers. The
port buffers are now set dont-touch once they are placed.

=============================== ========= ========= =========
item                            run 12    second    third
=============================== ========= ========= =========
worst slew at SS (ps)           337.2     within    within
ports without a buffer          269       2         0
routed setup WNS at SS (ps)     +20.2     +21.6     +26.8
hold WNS at FF (ps)             +8.4      +9.9      +9.2
cells (no fill)                 22,904    23,313    23,698
=============================== ========= ========= =========

The third layout passed all seven groups: electrical (13 of 13 items),
slack (36 of 36, setup +28.8 ps at SS and hold +9.8 ps at FF), clocks
(10 of 10, 242.1 ps of latency and 22.5 ps of skew at SS), placement,
grid, macros and routing.

4 Open points
=============

The port buffers are ``BUFx3`` SLVT cells, which the buffering step
picks for itself. SLVT cells are 17.0% of the slice after this run.
