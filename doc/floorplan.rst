==========================================================
ROB-G96 reorder buffer: floorplan
==========================================================

1 Design
========

The reorder buffer is laid out in two levels. The slot slice
(``rob_slice``) is hardened once and placed eight times as a block in
the top (``rob``). The top is an L around the load-store unit's tag
arrays, which take the north-east quarter of its bounding box. The top's
own cells (input strips, pointers, retire unit, flush-mask generator,
register port and output registers) fill the channels and strips between
the slices and the position at the inner corner.

A hardened ASAP7 block cannot be turned by 90 degrees, so every slice has
the same landscape outline and the L is a grid of nine such positions.
Slices are only mirrored about the x axis.

The figures below come from the flow's own reports. The slice outline is
derived from the synthesized netlist at every floorplan run until RTL
freeze, when it is frozen in the slice's settings (``core_size``). The
figures in this document were taken from a synthesis of the RTL with
``GROUPS`` = 96, which gave 17,134 slice cells, about half of the
planned 35,000.

2 Slice
=======

2.1 Outline
-----------

The core is sized for 62% utilization of the synthesized standard cells
and macros, at an aspect of 3 to 1. The die adds a margin of 1.08 um on
every side. Its width is snapped to 1.728 um, a whole number of sites
and of M3, M5 and M7 pitches, and its height to two rows (0.54 um). The
derivation is given below.

=================================================== ===================
quantity                                            value
=================================================== ===================
synthesized standard cells                          2303.5 um2
macros, 2 x 8.36 x 33.6 um                          561.8 um2
core area at 62%                                    4621.4 um2
core at 3 to 1                                      117.75 x 39.25 um
die after snapping                                  119.232 x 41.580 um
core after snapping                                 117.072 x 39.420 um
utilization of the synthesized netlist              62.1%
utilization after scan, placement and repair        69.8%
=================================================== ===================

The rise from 62.1% to 69.8% is the scan flops (SDFH in place of DFFHQN,
0.073 um2 more each), the taps and end caps, and the buffers of timing
repair.

2.2 Macros
----------

The two ``fakeregfile_128x64`` macros (8.36 x 33.6 um) have all their
pins on one short edge, on M4. Each is placed in a south corner of the
core, flush with the core's west or east edge, so that no row piece
beside it is too short for a tap, and with its pin edge turned to the
logic. The slice's own pins are on the north edge, away from the macros.

============================ ======= =============== ===================
instance                     corner  orientation     pin edge faces
============================ ======= =============== ===================
``u_payload_sram.u_macro``   south-  MY (FN)         east
                             west
``u_fault_sram.u_macro``     south-  R0 (N)          west
                             east
============================ ======= =============== ===================

A soft placement blockage 4 um wide runs along each pin edge for the
macro's height. Global placement keeps logic out of it, and timing
repair can still put buffers there, so the hold buffers of the macro
inputs (about five an input at every corner) find room beside the pins.
The payload macro sits at the west end beside the allocation pins, and
the fault macro at the east end beside the fault-record pins.

2.3 Pins
--------

Every signal pin of the slice is on its north edge, on M5, at least two
tracks apart. Mirrored copies face south. The edge of 119.232 um holds
1,242 such places for 677 pins. The stretches follow the data flow
from west to east and are given below as shares of the edge.

============ ============= ======= =========================================
group        share         pins    ports
============ ============= ======= =========================================
allocation   0.02 to 0.14  73      ``alloc_*``
control      0.14 to 0.28  112     ``head``, ``flush_*``, ``retire_*``
completion   0.28 to 0.52  174     ``cmp_*``
clock        0.52 to 0.54  1       ``clk``
records      0.54 to 0.80  192     ``lsf_record``
window       0.80 to 0.86  9       ``win_*``
retire       0.86 to 0.96  109     ``out_*``
other        0.96 to 0.99  7       ``rst_n``, ``rst_done``, ``scan_*``
============ ============= ======= =========================================

The window summaries sit at the east end, the end nearest the top logic
for the slices of the west column.

2.4 Power grid
--------------

The slice grid is given below. Its M6 straps are the slice's supply
pins, and the top's M7 straps cross them.

========== ============ ============ ====================================
layer      width (um)   pitch (um)   role
========== ============ ============ ====================================
M1, M2     0.018        0.54         rails under the rows
M5         0.12         5.4          vertical straps
M6         0.288        10.8         horizontal straps, supply pins
M5         0.12         2.16         over each macro, to its M4 rails
========== ============ ============ ====================================

The slice has 1.0% of the static IR-drop limit and the top 2.0%.

2.5 Layers and scan
-------------------

Slice signals are routed on M2 to M6 (M1 inside the cells). The scan
flops (SDFH, with QN only, so each chain inverts) replace the plain
flops after the floorplan. After a first global placement the flops are
ordered as a snake over bands of ten rows and cut into chains 0 and 1 of
equal length, both on ``clk``. A chain never ends on a synchronizer, and
``scan_en`` is buffered as a tree by design repair.

3 Top
=====

3.1 Outline
-----------

The vertical channel between the columns runs on as a strip along the
notch's west edge, and an east strip of the same width keeps the notch
exactly half the width of the bounding box. The south strip is one
channel taller than the north strip, which puts the notch's south edge
exactly half way up and on the north edge of the top logic's position.
The sizes are given below.

=================================================== ===================
quantity                                            value (um)
=================================================== ===================
slice outline                                       119.232 x 41.580
vertical channel and east strip                     12.000
horizontal channels (44 rows)                       11.880
north strip                                         11.880
south strip                                         23.760
bounding box                                        262.464 x 344.520
notch                                               x from 131.232,
                                                    y from 172.260
=================================================== ===================

The widths keep every slice on the M5 pitch across, so the slice pins
lie on the top's M5 tracks, and on the row pitch upward.

3.2 Positions
-------------

The nine positions of the L are given below, with rows counted from the
south. Odd rows face north and even rows face south, so each pair of
rows shares the channel between them for its pins.

========================= ========== ========== =========== ==============
position                  x (um)     y (um)     orientation content
========================= ========== ========== =========== ==============
west column, row 1        0          23.760     R0          ``u_slice_0``
west column, row 2        0          77.220     MX          ``u_slice_1``
east column, row 1        131.232    23.760     R0          ``u_slice_2``
east column, row 2        131.232    77.220     MX          ``u_slice_3``
west column, row 3        0          130.680    R0          ``u_slice_4``
west column, row 4        0          184.140    MX          ``u_slice_5``
west column, row 5        0          237.600    R0          ``u_slice_6``
west column, row 6        0          291.060    MX          ``u_slice_7``
east column, row 3        131.232    130.680    (none)      top logic
========================= ========== ========== =========== ==============

The top logic's north-west corner is the inner corner of the L.

3.3 Channels
------------

Top wires cross a slice only on M7, which runs north and south, because
the slices own M1 to M6. Buses run on M7 over the columns and east and
west in the horizontal channels. The routing tracks of each channel are
given below.

=============================== ======= ======= ======= ======= =========
channel                         width   M2/M3   M4/M5   M6/M7   total
=============================== ======= ======= ======= ======= =========
horizontal, between rows        11.880  308     247     185     740
vertical, between the columns   12.000  333     250     187     770
M7 over a column                119.232                 1,863   1,863
=============================== ======= ======= ======= ======= =========

M2 has seven tracks to a row. The M7 power straps take about 13% of the
tracks over a column. The pin channels (rows 1 and 2, 3 and 4, 5 and 6)
each hold the pins of two slices (1,354 pins), and the channel between
rows 3 and 4 also meets the vertical channel at the inner corner.

3.4 Pins
--------

West-edge pins can only enter where the edge meets a channel or a strip,
so they are placed in the channel mouths, 0.5 um inside each. The pin
plan is given below, with the places at two tracks' spacing on the
edge's layers (M4 and M6 on the west edge, M5 and M7 on the north and
south edges).

========================== ========= ================ ====== ======= =====
interface                  edge      stretch          pins   places  use
========================== ========= ================ ====== ======= =====
``clk``, ``rst_n``,        west      channel 1-2      43     198     22%
``scan_*``
``reg_*``                  west      channel 2-3      73     198     37%
``alloc_*``                west      channels 3-4,    521    594     88%
                                     4-5 and 5-6
(commit, next stepping)    west      north strip      0      198
``cmp_*``                  south     whole edge       228    4,755   5%
``commit_*``, ``flush_*``  north     west leg         271    2,357   11%
``lsf_record`` 0 and 1     notch,    whole edge       128    placed  1 um
                           south                             by hand apart
``lsf_record`` 2           notch,    whole edge       64     placed  2.6 um
                           west                              by hand apart
========================== ========= ================ ====== ======= =====

The west edge north of the allocation pins (the north strip's mouth) is
kept free of pins. The 190 commit output registers are held by a region
in the west 48 um of the north strip, and the commit pins take the same
stretch of the north edge, so the commit bus of the next stepping can
move to the west-edge mouth beside them. The flush pins take the rest of
the north edge of the west leg. Its 190 pins fill 96% of that
mouth at two tracks' spacing, so the late change will need one track's
spacing or the rest of the mouth of channel 5-6.

3.5 Power grid
--------------

The top grid is a mesh on M8 and M9, with M7 straps over the whole L
that join the slices' M6 straps. The top's own cells have rails and
straps below M7 in the channels and strips. The grid is given below.

========== ============ ============ ====================================
layer      width (um)   pitch (um)   role
========== ============ ============ ====================================
M1, M2     0.018        0.54         rails under the rows
M5         0.12         5.4          vertical straps, top cells only
M6         0.288        5.4          horizontal straps, top cells only
M7         0.544        10.8         vertical, over slices and channels
M8         1.6          21.6         horizontal mesh
M9         1.6          21.6         vertical mesh, supply pins
========== ============ ============ ====================================

Vias from M6 to M7 use a cut pitch of 0.078 um and vias from M8 to M9
one of 0.114 um, because the default via arrays break the kit's via
spacing. The mesh is fed at bump points that the sign-off configuration
gives. The static drop is shared as 1.0% in the slice and 2.0% in the
top.

3.6 Scan
--------

The top's flops form chains 16 to 18 on ``clk`` and chain 19 on
``reg_clk``, stitched by location as in the slice. Chains 0 to 15 run
through the slices.

4 Results at placement
======================

The placed figures at the SS corner (5% OCV, 30 ps setup uncertainty,
ideal clocks, estimated wires) are given below.

================================ ============== ==============
figure                           slice          top
================================ ============== ==============
cells after repair               19,731         23,302
utilization                      69.8%          46.6% of the
                                                bounding box
worst setup slack                +48.2 ps       +51.6 ps
total negative slack             0              0
next-head loop, worst slack      (inside top)   +93.7 ps
================================ ============== ==============

The worst loop path runs from ``u_slice_2/win_*`` (east column, row 1)
to ``u_pointers.alloc_id[1]``. The slice's view has no clock tree yet,
so the loop figure is an estimate. A trial global route of the top
finds 12% of the die over the router's comfortable capacity. The worst
place is the west mouth of the channel between rows 3 and 4, where a
third of the allocation pins enter beside the allocation pins of
``u_slice_4`` and ``u_slice_5``, and the next is the inner corner, where
the vertical channel meets the same channel.
