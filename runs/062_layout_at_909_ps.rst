==========================================================
Run 62: synthesis and layout of both levels at 909 ps
==========================================================

1 Run
=====

The core clock went from 952 ps to 909 ps with the same RTL,
floorplan, outlines and port budgets. Both levels were synthesized
again and laid out in a working build, at four threads, from commit
504e854 on. Each idea was judged on the routed slice (about 4 minutes)
and the power of the slice's sign-off (``signoff run --only power``,
about 13 minutes), and on the top at the clock stage and after routing.

2 Synthesis
===========

Synthesis met 909 ps by its own estimate at both levels. Its four
worst paths before and after are given below (slack in ps by the
synthesis estimate, ideal clocks).

=============================================================== ======== ========
path                                                            952 ps   909 ps
=============================================================== ======== ========
slice: drain landing group to drain entry valid                 +3.6     not in the worst four
slice: completion group to a group's status clock gate enable   +4.6     +0.2
slice: completion group to window entry 2 cause code            n/a      +3.3
top: slice 4 redirect offset to ``flush_redirect``              +0.2     n/a
top: slice 5 redirect offset to ``flush_redirect``              n/a      +5.4
top: register port flush count (worst at 909 ps)                n/a      +2.6
=============================================================== ======== ========

The top's redirect path arrives 913.8 ps after the edge at 952 ps and
866.5 ps at 909 ps, so synthesis took 47 ps out of it by building the
offset add and select anew. At the slice the 43 ps are found in three
places. Input paths lose only 26 ps, because their 40% budget shrinks
with the period. Synthesis rebuilt the completion decode (cells 18,482
to 18,748, SLVT 3.2% to 4.7% in its plain build). The rest had to come
from the layout, since the slice's worst paths are all from its inputs.

The placed figures of the named paths at SS (ideal clocks) are given
below, in ps of slack.

========================================================= ======== ========
path                                                      952 ps   909 ps
========================================================= ======== ========
slice: drain landing group to drain entry valid           +213.3   +98.6
slice: completion group to slot status                    +44.6    +2.4
slice: completion group to window entry cause code        +54.7    -48.3
top: slice redirect offset to ``flush_redirect``          +28.3    +26.8
top: completion valid to a fault-record gate enable       +358.7   +397.7
========================================================= ======== ========

3 Slice
=======

At the flow's normal effort the routed slice missed by 51.1 ps, on
completion inputs (``cmp_group``) into the window's cause code and the
slot status. These registers sit behind clock gates and are reached
about 40 ps before the slice's mean, from which the input budget is
counted. The following layouts were tried, each from the same placed
or synthesized netlist, in a separate folder.

=============================================== ========= ====== ======= ==========
layout                                          setup ps  SLVT   area um2 power mW
=============================================== ========= ====== ======= ==========
normal effort                                   -51.1     -      -        -
high effort                                     +21.1     25.4%  3,292   -
high effort, 30 ps useful skew                  +26.8     17.2%  3,271   22.938
same, a buffer at every input port              +26.4     16.3%  3,327   23.046
same, slack given back for power                +24.4     12.7%  3,306   22.981
same, repair prices power (random inputs)       +23.3     10.5%  3,321   22.938
normal-effort placement, high effort after      +28.7     21.9%  3,285   23.037
previous two with slack given back              +24.5     8.9%   3,305   22.834
light rebuilding of logic, power priced         +23.0     12.2%  3,289   22.914
synthesis with a power price, power priced      +17.7     8.6%   3,324   22.613
=============================================== ========= ====== ======= ==========

Setup is the flow's routed figure at SS. The power is sign-off's, at
TT on the bench's workload, against the goal of 22.8 mW. The first
three rows were not measured for power, and the third row's netlist
failed sign-off's port-buffer rule (below).

Timing closed once the repair ran at high effort and the tree could
give the late registers up to 30 ps. Power did not. Release 1.2's
layout moved to 909 ps gives about 22.5 mW, and every layout above
gave 22.9 to 23.0 mW. Grouping each buffer's power by the port or
register that its chain starts from showed the difference in the
broadcast of the completion cause (``cmp_cause``), 1.13 mW against
0.68 mW in release 1.2, and the reason in the netlist: synthesis at
909 ps fans each cause bit out to 5,932 gate inputs, where the 952 ps
netlist has 3,655. The cause paths have 58 ps of slack, so no layout
setting reaches them. Synthesis with a price on switching power
(``-power 1``) brings that to 5,209 inputs and the slice to 22.613 mW.
Its own clock gating, which a power price turns on, was turned off,
because it put 23 clock gates of its own beside the RTL's wrappers.

At high effort, timing-driven placement split some input ports' loads
over new buffers before ``buffer_ports`` ran, which then left five
``cmp_cause`` ports on bare logic, and sign-off failed its port-buffer
rule:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 631 s
           fail port_buffers: 5 ports meet logic with no buffer or pad between: cmp_cause[15], cmp_cause[16], cmp_cause[19], cmp_cause[2], cmp_cause[4]

Each such port now gets a buffer beside its pin, and the port's own net
is kept from repair (``buffer_bare_inputs``, ``hold_port_nets``).

The slice's mean insertion is at most 235 ps (design review V3). With
the new netlist the tree alone reaches 170 ps and each delay cell
adds about 22 ps, so the aim of 225 ps took three cells and 234.5 ps.
The aim is now 221 ps, which takes two (223.2 ps routed).

4 Top
=====

The top's first layout at 909 ps missed sign-off's constraints by
7.9 ps, from ``alloc_valid`` to the tail pointer, and the late change's
budget by 46.6 ps at the fault-record gate enables, both on inputs
whose first cell was the hold delay cell ``HB4xp67`` (about 100 ps at
SS). A clock gate's enable is checked against the gate's own clock,
which comes about 150 ps before the registers' mean, so those inputs
need no hold delay. The 199 inputs that reach a clock gate's enable
(7) or that land behind the record gates (``lsf_record``, 192) now get
a plain ``BUFx4f`` at their pin, and hold repair delays only their
branches to registers. Setup repair also reads the late change's 50%
completion budget plus 10 ps (``constraints/rob_func_repair.sdc``),
while sign-off and the views keep 40%. High effort at the top gave the
same miss at the record gates after global route (-50.4 ps against
-65.6 ps) and was stopped.

The clock stage's estimate of the slice pins and the top's registers
moved by -17 to +12 ps in routing from one build to the next, against
ranges of 30 ps (pins, 355 to 385 ps) and 60 ps (registers, 580 to
640 ps). The routed figures of each top run are given below.

=========================== ======== ============== ============= ========= =======
top run                     setup ps pins (ps)      registers     flat ins. SLVT
                                                    mean (ps)     (ps)
=========================== ======== ============== ============= ========= =======
pins aimed at 376           -7.9     378.5 - 390.7  602.1         -         20.0%
pins aimed at 368           +32.0    350.7 - 358.7  570.4         605.2     17.1%
pins aimed at 374           +11.7    369.7 - 384.3  584.7         634.5     19.7%
pins 368, records plain     +6.9     356.5 - 368.4  573.0         -         17.5%
same, top 22 ps behind      +12.6    351.3 - 363.3  585.8         -         19.7%
pins 374, records' margin   +36.9    359.2 - 376.4  583.0         619.9     19.8%
=========================== ======== ============== ============= ========= =======

In the third row the fault-record inputs (``lsf_record``) still had the
hold delay cell, and the flat setup was +2.4 ps on them, into registers
behind the record gates. The flat insertion at a slice's latest
register came out about 250 ps behind its pin, 15 ps more than in the
slice alone, so that row's flat insertion is 634.5 ps, inside 640 ps
but not 20 ps under it. The fourth and fifth rows gave those inputs a
plain buffer and aimed the pins at 368 ps, and the fifth also aimed
the top's registers 22 ps behind the slices' registers. The pins then
fell under the plan, and the ECO on the fifth row found no input cell
for ``cmp_valid[9]`` that met both setup at 50% and hold:

.. code-block:: text

   Error: eco.tcl, 224 eco: no input cells for cmp_valid[9] meet setup and hold

The third row's settings (pins aimed at 374 ps, the top's registers
12 ps behind the slices') were taken into a first clean build, whose
ECO revision then missed flat setup by 1.1 ps on the fault-record
inputs after the late change's rerouting (run 66). Setup repair now
keeps the same 10 ps of margin on the fault records as on the
completion inputs, which gives the last row: the base at +36.9 ps, the
pins and registers inside the plan, the ECO with no change, and a flat
insertion of 619.9 ps. Release 1.3 is built with these settings.

5 Not done
==========

The top was not tried with a price on power in synthesis. The fifth
top row's ECO was not repaired, since the third row served. The layouts
of section 3 were not repeated with other seeds, so each row is one
draw.
