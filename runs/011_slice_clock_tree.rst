==========================================================
Run 11: slice clock tree and root delay
==========================================================

1 Purpose
=========

The slice's share of the clock budget is 210 to 250 ps of insertion at
SS and 50 ps of skew over its registers and macro clock pins. This run
built the first tree and checked how the macro clock pins come out.

2 Result
========

The tree builder, bound to 40 ps of skew, built 139 buffers in five to
six levels, with clock wires estimated on M5. The macro clock pins hang
behind the wrappers' read and write gates, and each got a leaf buffer
after its gate, so no separate macro tree was built. The figures at SS
(midway between early and late arrival) are given below.

=============================== ========= ========= ========= =========
state                           mean (ps) min (ps)  max (ps)  skew (ps)
=============================== ========= ========= ========= =========
tree alone                      185.1     168.3     190.8     22.5
one delay buffer at the root    204.1     187.4     209.8     22.5
two delay buffers at the root   226.0     209.3     231.8     22.5
after repair                    225.5     209.0     231.7     22.7
=============================== ========= ========= ========= =========

The tree alone was 25 ps short of the range. Each ``BUFx4f`` put ahead
of the root added about 20 ps, so the stage adds delay buffers until the
mean is within half a buffer of the aim of 225 ps. The macro clock pins
came out 7 to 12 ps before the registers' mean.

After the constraints were read again with the tree built, hold repair
at SS and FF with a 10 ps margin put in 1,265 buffers. The worst hold
miss before repair was -64 ps at ``u_payload_sram.u_macro/wdata_in[50]``,
and most of the others were scan links (``SI`` pins) and input ports,
whose budget has a minimum delay of 0.

3 Decision
==========

The root delay is part of the stage, and the stage stops if the mean
leaves 210 to 250 ps or the skew exceeds 50 ps. The macro clock pins
stay on the tree as the builder leaves them, because they sit inside
the register spread and within the skew budget.

4 Open points
=============

The insertion was measured with estimated wires. The routed figures
are in run 13.
