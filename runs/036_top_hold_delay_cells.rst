==========================================================
Run 36: hold delay cells at the input strips
==========================================================

1 Cause
=======

Run 34 left hold missed by 98.3 ps at 983 ends, almost all input strip
registers, after 3,608 hold buffers. The worst path of its database is
given below (SS, estimated wires).

.. code-block:: text

   Startpoint: alloc_data[480] (input port clocked by core_clk)
   Endpoint: u_io.alloc_strip[480]$_DFF_P_
     560.7   u_flush_mask.flush_mask[107]$_DFF_P_/CLK   (reference, early)
     562.9   u_io.alloc_strip[480]$_DFF_P_/D            data arrival
     651.5   u_io.alloc_strip[480]$_DFF_P_/CLK          (late)
       0.0   clock reconvergence pessimism
    -101.4   slack (VIOLATED)

Input budgets count from the clock pin of the register nearest the mean
arrival. The timer gives a launch from that reference no credit for the
clock path that it shares with the capturing register, so the 5%
derates act on the whole insertion of about 610 ps: 61 ps at SS and 34 ps
at FF before uncertainty and hold time. A shallower branch for the port
registers does not change that figure. The strip registers hold most of
the top's registers, so moving their branch also moves the mean, and
with it the reference. Each input therefore needs about 85 ps of delay at
SS and 65 ps at FF.

Two more points made the miss larger. The constraints were read before
wires were estimated, so the reference register was chosen on bare clock
cells and stood 17 ps before the mean. The hold repair had only the
plain buffers (``BUFx2`` adds about 20 ps at SS), because the dont-use
pattern ``*xp*`` also bars the kit's hold delay cells.

2 Fix
=====

* The constraints are read again after each new wire estimate.
* ``HB1xp67`` to ``HB4xp67`` are freed for the input port buffers and for
  hold repair alone. Setup repair still runs with them barred.
* Every input port gets an ``HB4xp67`` (RVT) buffer beside its pin, which
  the port-buffer check needs in any case, and every output a buffer.
  The port buffers are set dont-touch.

3 Result
========

The figures are after the clock tree stage on the placement of run 33,
on estimated wires. Hold is that of the flow, with its 10 ps margin.

============================== ============ ============
figure                         run 34       run 36
============================== ============ ============
hold WNS at SS (ps)            -101.4       +17.7
hold WNS at FF (ps)            -60.8        +8.9
hold ends failing              983          0
delay cells added              3,608        1,901
of which at input ports        0            899
setup WNS at SS (ps)           +45.7        +24.7
cells                          21,673       20,075
============================== ============ ============

``HB4xp67`` adds about 70 ps at SS but only 35 ps at FF, so most inputs
still take a second, smaller delay cell from hold repair to close FF.
One cell an input would need the strip registers clocked about 25 ps
ahead of the mean at FF. The port registers must stay within 5% of the
period of the mean, and the top's skew budget is 50 ps, so this was not
tried. The 332 output buffers are ``BUFx3`` SLVT cells chosen by the
buffering step.
