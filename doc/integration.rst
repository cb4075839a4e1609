==========================================================
ROB-G96 reorder buffer: integration notes
==========================================================

1 Block
=======

The reorder buffer is delivered as the hardened top ``rob`` with eight
copies of the hardened slot slice ``rob_slice`` inside it. The outline
is an L whose notch, the north-east quarter of the bounding box, is left
for the load-store unit's tag arrays. Its ports, their fields and the
rules seen at them are given in the interface document, and their edges
in the specification, section 3.1.

2 Hand-off views
================

The views of each level are built by ``make`` from a clean checkout.
None of them is committed. They are listed below with the file that
each make target writes.

================== ================================================ ===============================
view               slice                                            top
================== ================================================ ===============================
netlist            ``build/rob_slice/layout/final.v``               ``build/rob/layout/final.v``
layout (DEF)       ``build/rob_slice/layout/final.def``             ``build/rob/layout/final.def``
GDS                ``build/rob_slice/layout/final.gds``             ``build/rob/layout/final.gds``
parasitics (SPEF)  ``build/rob_slice/layout/final.spef``            ``build/rob/layout/final.spef``
abstract (LEF)     ``build/rob_slice/layout/rob_slice.lef``         not built yet
Liberty ss, tt, ff ``build/rob_slice/layout/rob_slice_CORNER.lib``  not built yet
constraints        ``constraints/rob_slice_func.sdc``,              ``constraints/rob_func.sdc``,
                   ``constraints/rob_slice_shift.sdc``              ``constraints/rob_shift.sdc``
================== ================================================ ===============================

The slice's Liberty views are written from the routed slice, one corner
a session, from its constraints without the driving cell, so that the
clock-to-output of each view is its own corner's.

3 Clocks and resets
===================

``clk`` carries core_clk (952 ps) and, in the shift mode, scan_clk
(10 ns). ``reg_clk`` carries reg_clk (5 ns, asynchronous to core_clk)
and scan_reg_clk (10 ns). The tree inside the block is balanced to the
insertion ranges of the specification, so that the block's insertion
delay at its clock ports can be balanced with rename and the execution
cluster. ``rst_n`` and ``reg_rst_n`` are asynchronous, low active,
synchronized inside, and must be held for 32 core_clk cycles and 8
reg_clk cycles.

4 Scan
======

The block has 20 chains. Chains 0 to 15 run through the slices, chains
16 to 18 through the top's core_clk registers and chain 19 through its
reg_clk registers. ``scan_en`` is high in the shift mode only. ASAP7
scan flops have a QN output only, so a chain may invert its data. The
chain order of each level is written next to its final netlist
(``chains.txt``).

5 Power
=======

The top's power grid is a mesh on M8 and M9, fed at bump points that
the sign-off configuration lists. Each slice has its own grid on M1 to
M6 with its supply pins on M6, joined to the mesh through M7. Each
register-file macro is taken as 6 mW in the IR-drop analysis. The drop
is shared as 1% in the slice and 2% in the top.
