==========================================================
Run 10: slice placement with 120 groups
==========================================================

1 Purpose
=========

The placed slice came from the 96-group netlist. The floorplan and
placement were run again on the synthesized netlist with ``GROUPS`` =
120 (18,477 cells, 2,427 flops, 138 clock gates), which recomputes the
outline at 62%.

2 Result
========

The outline grew from 119.232 x 41.580 um to 124.416 x 43.200 um, and
the synthesized netlist fills 62.1% of the core. The 137 ps that the
unrepaired netlist missed on the completion decode into the status
cause flops were repaired in placement by sizing and threshold swaps.
The worst path after repair ends at
``u_window.gen_entry[2].code_r[5]``. A trial global route found no
overflow. The figures at SS, with ideal clocks and estimated wires, are
given below.

=============================== ================ ================
figure                          96 groups        120 groups
=============================== ================ ================
core (um)                       117.072 x 39.420 122.256 x 41.040
cells after repair              19,731           21,327
utilization                     69.8%            70.0%
worst setup slack (ps)          +48.2            +41.6
total negative slack (ps)       0                0
=============================== ================ ================

3 Decision
==========

No RTL change is needed for the completion decode. The placement was
taken on to the clock tree.

4 Open points
=============

Repair swapped 16,203 cells to another threshold voltage. The SLVT
share is 18% after placement and must be watched at every stage
against the limit of 28%.
