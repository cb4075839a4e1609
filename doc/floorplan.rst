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
slice's figures in section 2 were taken from the synthesis of the RTL
with ``GROUPS`` = 120, which gave 18,477 slice cells, about half of the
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
synthesized standard cells                          2555.4 um2
macros, 2 x 8.36 x 33.6 um                          561.8 um2
core area at 62%                                    5027.8 um2
core at 3 to 1                                      122.81 x 40.94 um
die after snapping                                  124.416 x 43.200 um
core after snapping                                 122.256 x 41.040 um
utilization of the synthesized netlist              62.1%
utilization after scan, placement and repair        71.0%
utilization after the clock tree and routing        74.6%
=================================================== ===================

The rise from 62.1% to 71.0% is the scan flops (SDFH in place of DFFHQN,
0.073 um2 more each), the taps and end caps, the port buffers and the
buffers of timing repair. The clock tree and the hold buffers add the
rest. Fill and decap cells are not counted.

The outline was fixed at RTL freeze and is kept at every period. The
synthesized netlists of the later releases fill it as given below.

=========================== =============== ================ ===========
release                     period          synthesized      utilization
=========================== =============== ================ ===========
1.2                         952 ps          2564.2 um2       62.3%
1.3                         909 ps          2647.0 um2       63.9%
=========================== =============== ================ ===========

At 909 ps the slice is synthesized with a price on switching power,
which keeps it under its power goal and costs 1.2 points of utilization
against the plain synthesis (62.7%, but 22.94 mW a slice). The 63.9% lies
outside the floorplan check's 1 point around the target, so it stands
as a listed miss (run 68). The placed utilization at 909 ps is 72.9%,
and the slice routes with no marker.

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

The macro pins are M4 stubs on a 0.048 um grid from the macro's origin.
With the macro on the core edge at 1.08 um they fall half a pitch off
the kit's M4 tracks, and the router finds no way into them. The slice's
M4 tracks are therefore laid with an offset of 0.036 um, through the
pins. The top never routes M4 over a slice, so the offset stays inside
it.

A soft placement blockage 4 um wide runs along each pin edge for the
macro's height. Global placement keeps logic out of it, and timing
repair can still put buffers there, so the hold buffers of the macro
inputs (about five an input at every corner) find room beside the pins.
The payload macro sits at the west end beside the allocation pins, and
the fault macro at the east end beside the fault-record pins.

2.3 Pins
--------

Every signal pin of the slice is on its north edge, on M5, at least two
tracks apart. Mirrored copies face south. The edge of 124.416 um holds
1,296 such places for 701 pins. The stretches follow the data flow
from west to east and are given below as shares of the edge.

============ ============= ======= =========================================
group        share         pins    ports
============ ============= ======= =========================================
allocation   0.02 to 0.14  73      ``alloc_*``
control      0.14 to 0.28  136     ``head``, ``flush_*``, ``retire_*``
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
equal length (1,213 and 1,214 flops), both on ``clk``. A chain never
ends on a synchronizer, and ``scan_en`` is buffered as a tree by design
repair. Every port has its own buffer beside its pin.

The final stage traces the chains through the routed netlist, across the
hold buffers on the links, and writes them to ``chains.txt`` beside
``final.v``. The file is plain text. Lines that begin with ``#`` are
comments. Each chain is a line ``chain ID LENGTH``, then the flop
instances one a line in shift order, the flop at ``scan_in[ID]`` first
and the flop that drives ``scan_out[ID]`` last, then an empty line. The
stage stops if a chain forks or does not end at its own ``scan_out``.

2.6 Clock tree
--------------

The slice's share of the insertion delay is 210 to 235 ps at SS, and of
the skew 50 ps over its registers and the macro clock pins. The mean
stays at most 235 ps, so that the latest slice pin (385 ps) and the
slice's latest register stay 20 ps under the flat limit of 640 ps. The tree is
planned as follows.

* All 2,427 registers and the 138 clock gates hang on ``clk``. The four
  macro clock pins sit behind the read and write gates of the register
  file wrappers, so they are leaves of gated branches like the
  registers behind the other gates. The tree builder gives each of them
  a leaf buffer after its gate, on the register tree, and no macro tree
  of its own is built.
* The tree is built of RVT buffers (``BUFx16f`` at the root,
  ``BUFx12f`` and ``BUFx6f`` below), which stay off the SLVT budget.
  Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``),
  the middle of the clock layers M4 to M6.
* The tree builder's skew bound is 40 ps, which leaves 10 ps of the
  slice's 50 ps for routing.
* The tree alone is shorter than the slice's share. Delay buffers
  (``BUFx4f``, RVT) are put beside the clock pin, ahead of the tree's
  root, until the mean insertion at SS is within half a buffer of
  221 ps. The aim sits below the middle of the range because routing
  has added up to 7 ps to the mean, and a buffer adds about 22 ps.
* The tree may spend up to 30 ps of useful skew on the completion and
  flush inputs, which end at registers behind the window's and the
  status' clock gates, within the builder's skew bound.
* After the tree the constraints are read again with the tree built, so
  that the port budgets count from the registers' mean arrival. Setup
  and hold are then repaired with SS and FF loaded together, with
  10 ps of setup margin and 10 ps of hold margin. Hold into the macros
  is mended by buffers in the 4 um bands in front of the macro pins.

The stage stops if the mean insertion at SS leaves 210 to 235 ps or
the skew exceeds 50 ps. The figures at SS are given below, midway
between the early and late arrival at each pin (OCV derates included).

============================== ========= ========= ========= =========
state                          mean (ps) min (ps)  max (ps)  skew (ps)
============================== ========= ========= ========= =========
tree alone                     176.1     159.6     184.1     24.5
with three delay buffers       235.1     218.6     243.1     24.5
after repair, estimated wires  236.1     219.7     244.4     24.7
routed, extracted              242.7     222.2     255.2     32.9
============================== ========= ========= ========= =========

Over the registers alone the routed skew is 21.6 ps. The macro clock
pins arrive 5 to 20 ps before the registers' mean and set the low end
of the spread. At FF the routed insertion is 131.6 ps with 20.5 ps of
skew. Each delay buffer adds about 22 ps, and the number of them
follows from the tree that the builder makes (two on an earlier
placement, whose tree alone came to 185 ps). The final stage stops on
the same limits as the clock tree stage. Sign-off's clock check reads
the routed slice at 242.1 ps of mean latency at SS, with 22.5 ps of
skew over the registers and a clock slew of 27 ps at TT.

The table gives release 1.0. In run 57 the tree alone came to 176.9 ps,
so two delay buffers took the mean to 216.8 ps, and the routed slice
has its registers at 204.6 to 229.8 ps (mean 217.2 ps, skew 25.2 ps) at
SS and at a mean of 119.8 ps at FF. At 909 ps (run 62) two delay
buffers take the mean to 223.2 ps routed, with the registers at 213.3
to 235.1 ps (skew 21.8 ps). With the aim of 225 ps a third buffer had
taken the mean to 234.5 ps.

2.7 Routing and hand-off
------------------------

The slice is routed on M2 to M6 after a repair on global routes. Decap
and filler cells of each threshold voltage fill the rows before the
detailed route, so that its wires keep clear of them. The hand-off
files are written from the routed database and are listed below.

======================= ==================================================
file                    content
======================= ==================================================
``final.def``           routed layout, read by sign-off
``final.gds``           the DEF streamed with the kit's cell layouts; the
                        register file has none and keeps its LEF pins
``final.v``             netlist without supply pins
``final.spef``          extracted parasitics
``chains.txt``          scan chains in shift order
``rob_slice.lef``       abstract: pins on M5 at the north edge, supply
                        pins on M6, obstructions on M1 to M6
``rob_slice_ss.lib``    timing view at SS, and likewise at TT and FF
======================= ==================================================

Each timing view is written in a session of its own with one corner
loaded, from the routed database and its extraction, and from the
constraints without the input driving cell. With several corners
loaded every view would get the slow corner's clock to output, and the
driving cell would be added to every arc.

The figures of each stage are given below. Setup is at SS and hold is
the worst of SS and FF, in ps. Placement is timed with ideal clocks,
and its hold misses are repaired after the tree.

====================== ========= ====== ======== ======== ============
stage                  setup WNS TNS    hold WNS cells    utilization
====================== ========= ====== ======== ======== ============
placement              +43.0     0      -28.0    21,986   71.0%
clock tree             +12.4     0      +10.1    23,341   73.8%
global route           +22.4     0      +11.4    23,698   74.6%
detailed route         +26.8     0      +9.2     23,698   74.6%
====================== ========= ====== ======== ======== ============

The global route ends without overflow (its first routes were 150
tracks short on 111 gcell edges). The detailed route ends with no
marker after eight iterations, with 189,510 um of wire on M2 to M6.
SLVT cells are 17.0% of the 23,698 cells. Setup repair swaps the
threshold of whole failing cones, and in release 1.1 it left 27.9% after
the final stage had swapped back what it could, against the
specification's 28%. Each setup repair of the slice and of the top now
runs first with SLVT cells barred and then again with them allowed for
the endpoints that still miss, so that SLVT goes only where LVT sizing
and buffering cannot close. In run 57 the routed slice has 10.7% SLVT
cells and +25.1 ps of setup, and the top 3.0% and +43.7 ps. The routed
timing of both modes of release 1.0, on extracted parasitics, is given
below.

====== ====== ========= ========= ======== ========
mode   corner setup WNS setup TNS hold WNS hold TNS
====== ====== ========= ========= ======== ========
func   SS     +26.8     0         +24.7    0
func   FF     +201.8    0         +9.2     0
shift  SS     +3683.7   0         +24.7    0
shift  FF     +3821.0   0         +9.2     0
====== ====== ========= ========= ======== ========

In the shift mode the timer passes no clock edge through a clock gate
whose test enable is held at 1, so the registers behind the 138 gates
are not timed by these reports. Sign-off times them.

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
slice outline                                       124.416 x 43.200
vertical channel and east strip                     12.000
horizontal channels (44 rows)                       11.880
north strip                                         11.880
south strip                                         23.760
bounding box                                        272.832 x 354.240
notch                                               x from 136.416,
                                                    y from 177.120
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
west column, row 2        0          78.840     MX          ``u_slice_1``
east column, row 1        136.416    23.760     R0          ``u_slice_2``
east column, row 2        136.416    78.840     MX          ``u_slice_3``
west column, row 3        0          133.920    R0          ``u_slice_4``
west column, row 4        0          189.000    MX          ``u_slice_5``
west column, row 5        0          244.080    R0          ``u_slice_6``
west column, row 6        0          299.160    MX          ``u_slice_7``
east column, row 3        136.416    133.920    (none)      top logic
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
south edges). The allocation pins are placed by the flow itself, evenly
over every M4 and M6 track of their mouth that no M6 strap covers, so
their places are counted at one track's spacing.

========================== ========= ================ ====== ======= =====
interface                  edge      stretch          pins   places  use
========================== ========= ================ ====== ======= =====
``clk``, ``rst_n``,        west      channel 1-2      43     198     22%
``scan_*``
``reg_*``                  west      channel 2-3      73     198     37%
``alloc_*``, slices 4, 5   west      channel 3-4      137    333     41%
and the handshake
``alloc_*``, slices 0 to 3 west      channel 4-5      256    334     77%
``alloc_*``, slices 6, 7   west      channel 5-6      128    332     39%
(commit, next stepping)    west      north strip      0      198
``cmp_*``                  south     24 to 208 um     228    3,351   7%
``commit_*``, ``flush_*``  north     west leg         271    2,357   11%
``lsf_record`` 0 and 1     notch,    whole edge       128    placed  1 um
                           south                             by hand apart
``lsf_record`` 2           notch,    whole edge       64     placed  2.6 um
                           west                              by hand apart
========================== ========= ================ ====== ======= =====

The fault-record pins stand 0.1 um inside the notch's edges. The router
takes the notch for an obstruction, and a pin on the edge itself breaks
its end-of-line spacing.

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
M7         0.544        5.684        vertical, over slices and channels
M8         2.0          8.0          horizontal mesh
M9         0.96         4.263        vertical mesh, supply pins
========== ============ ============ ====================================

Sign-off loads each slice's whole power at the centre of each of its M6
supply pins, four a rail, all on the slice's centre line (x = 62.208 um
in the west column and 198.624 um in the east). The two centre lines
are 136.416 um apart, and the M7 and M9 pitches divide that distance
(24 and 32 times), so both columns have the same straps over their
loads: an M7 VSS and VDD pair 0.408 um either side of each centre line,
and an M9 pair 0.73 um either side. M8 is 2.0 um wide, the most that
the kit allows, and the M8 and M9 straps of the two rails stand 1.0 um
and 0.5 um apart, which the kit asks beside wide metal. Vias from M6 to
M7 use a cut pitch of 0.078 um and vias from M8 to M9 one of 0.114 um,
because the default via arrays break the kit's via spacing. The static
drop is shared as 1.0% in the slice and 2.0% in the top.

The mesh is fed from the core's grid above the block at feed points.
A feed point is a 16 um by 16 um landing on M9, joined to every strap of
its rail that it covers (three). The points stand for the connections
that the parent grid makes to the block's M9 straps, not for package
bumps, which are far coarser. Each of the nine positions of the L has
five columns of feed points: one on its centre line and two at 25.578
and 51.156 um (6 and 12 M9 pitches) to either side. The centre column
carries a VDD point 13 um from the centre on the side of the slice's
VDD pins and a VSS point 13 um on the other side. The inner side
columns are the other way round, and the outer ones as the centre. A
slice in an odd row (R0) has its VDD pins below its centre, and a slice
in an even row (MX) above, so the rails swap from row to row. The
positions are given below, with (cx, cy) the position's centre and
s = -1 in odd rows and +1 in even rows.

====== ===================================== =========== ======
rail   x (um)                                y (um)      points
====== ===================================== =========== ======
VDD    cx + 0.73, cx + 0.73 ± 51.156         cy + 13s    27
VDD    cx + 0.73 ± 25.578                    cy - 13s    18
VSS    cx - 0.73, cx - 0.73 ± 51.156         cy - 13s    27
VSS    cx - 0.73 ± 25.578                    cy + 13s    18
====== ===================================== =========== ======

Sign-off takes each feed point as points on its three straps every 2 um
along the landing's middle 14 um, because a landing joins its straps
along its length and a few points on the thin M9 overstate the drop.
Each slice is loaded with the power of its own sign-off run, which
includes its two register files at 6 mW each, so the top's drop is that
of the whole block. The grid was designed from the solver's branch
currents, as recorded in run 46. What the parent grid must provide for
the top's share of the drop to hold is given in the integration notes,
section 6.

3.6 Scan
--------

The top's flops form chains 16 to 18 on ``clk`` and chain 19 on
``reg_clk``, stitched by location as in the slice. Chains 0 to 15 run
through the slices.

3.7 Routing of the top
----------------------

Every top wire between the two legs crosses the vertical channel, and
it can do so only in a horizontal channel or the south strip, because
the slices own M1 to M6. Every wire between the south and the north of
the west leg crosses a row of slices on M7, or runs in the vertical
channel. The crossings are given below, with the free tracks of each and
the wires that the global route of the placed top puts through them.

=================================== ============= ======== ======
crossing                            layers        tracks   wires
=================================== ============= ======== ======
across the vertical channel, in     M2, M4, M6    700      286
channel 1-2
the same, in channel 2-3            M2, M4, M6    700      334
the same, in channel 3-4            M2, M4, M6    700      151
the same, in the south strip        M2, M4, M6    1,400    96
over row 2, west column             M7            1,730    769
over row 2, vertical channel        M3, M5, M7    740      210
over row 2, east column             M7            1,730    593
over row 3, west column             M7            1,730    854
over row 3, vertical channel        M3, M5, M7    740      184
over row 4, west column             M7            1,730    795
over row 4, notch strip             M3, M5, M7    740      392
=================================== ============= ======== ======

A first placement with the allocation pins in channel order put a third
of the allocation words into the mouth of channel 3-4 beside the pins of
``u_slice_4`` and ``u_slice_5``, whose words came from the other two
mouths over the slices. The top's logic filled the vertical channel,
where every wire between the legs passes. The placement now differs in
these points:

- Each slice's allocation word enters the mouth of the channel that its
  own pins face, and the south leg's words enter the mouth of channel
  4-5, which has no slice pins, and run down over the west column.
- The input strips are fenced in bands beside their pins for global
  placement only: the allocation strips in the west 24 um of their
  channels, the completion strip in the 5.4 um along the south edge, and
  the fault records in segments of 16 under their own pins on the notch
  edges. The fences are taken away before repair, because the legalizer
  keeps every other cell out of a fence and repair buffers join the
  fence of their driver.
- A hard blockage keeps every cell out of the vertical channel up to its
  junction with channel 3-4. Its row pieces are removed with their taps,
  so that no row is left without a tap. Soft
  blockages keep logic out of the channels with slice pins, east of the
  allocation strips. The notch is blocked, because the global placer
  spreads over the bounding box.
- Top wires are estimated on M6 and M7, which is where they run, and
  setup is repaired again after legalization.
- The placement density is 0.35, which spreads the next-head loop and
  the flush-mask generator along channel 2-3.

The global router takes the bounding box as its grid, so every routing
layer is obstructed over the notch. Repair runs on the first global
routes, every net is then routed anew, and a second repair runs on those
routes and updates them in place. The row under the notch's south edge
holds no cell, because its ground rail lies on the die edge, where the
grid puts no via.

In the second repair, cells with setup slack beyond 15 ps give it back
for power, as in the slice. At 909 ps this took the top's own cells
from 13.97 to 11.30 mW and its SLVT share from 19.8% to 11.9% (run 68).
The cells between the flush-mask registers and the slice pins keep
their repaired sizes. The recovery judges cells on the global routes,
and without that rule the mask to the two far slices of the west leg
missed setup by 25.6 ps after detailed routing.

Holding the loop, pointers and flush mask at the inner corner was tried
and gave twice the congestion, because the flush mask and the slices'
retire outputs then crossed the vertical channel twice.

Every wire between the top logic and the west leg turns where the
vertical channel meets channel 3-4, at the notch's inner corner, and the
gcells there are full on global routes. The global route keeps 30% of
the tracks of M2 to M7 spare over the junction, the east end of channel
3-4 and the top logic's north-west corner (22.4 by 6.0 um), because the
detailed router could not realize a route that filled them and left 15
shorts on M5 and M7 there (run 69). The detours make some broadcasts
longer than their global routes, so the final stage repairs slew and
load once more on the extracted routes, with the slice's margins of
15%, and routes the changed nets again (one repeater in run 69).

3.8 Clock of the top
--------------------

The tree builder balances registers, and it would treat a slice's clock
pin as one more register. The slice's registers sit its own insertion
behind the pin, so the slice pins are taken off the clock while the
tree of the top's registers is built, and get a branch of their own: a
trunk buffer in channel 2-3 over the clock pins' column, a leaf buffer
in each channel between the two slices that face it, and a buffer half
way to the far leaves. Delay cells even out the leaves, then go on the
early branch until the top's registers are the slice's insertion after
the slice pins, and then ahead of both until the slice pins reach their
aim. The delay cells are ``BUFx4f`` (RVT, about 21 ps at SS) and
``BUFx6f`` (LVT, about 16 ps), mixed so that each branch lands within a
few picoseconds. The branch and the delay cells are kept out of repair,
and the leaves are evened out again after it. The figures are given
below, at SS.

=================================== ================ ====================
quantity                            plan (ps)        derivation
=================================== ================ ====================
insertion to the top's registers    580 to 640       architecture
slice clock pins                    355 to 385       architecture
slice registers behind the pin      213.3 to 235.1   slice's clock report
aim for the slice clock pins        374              middle of 355 to 385
aim for the top's registers         609.2            374 + 223.2 + 12
skew over the top's registers       30               tree builder's bound
=================================== ================ ====================

The slice pins aim at the middle of their range, because routing moved
them by -14 to +12 ps from the stage's estimate in the builds of run 62.
The flat insertion must stay within 640 ps, with 10 ps of margin and
12 ps allowed for routing. The top's registers are aimed 12 ps behind
the mean of the slice's registers (223.2 ps behind the pin), because routing brought their mean
19 to 21 ps under the clock stage's estimate in runs 53 and 55, and so
under the plan. The slices' paths into the top's registers gain those
12 ps, and the top's paths into the slices lose them. In run 57 the
stage's estimate put the top's registers at a mean of 605.5 ps and the
slice pins at 371.7 to 378.4 ps, and the routed top has its registers
at 573.4 to 602.0 ps (mean 591.1 ps) and the slice pins at 359.0 to
369.8 ps, a little under their range, as the flat limit allows. The
tree's cells are LVT, which keeps the register tree alone at about
350 ps, under the aim. The reg_clk tree is built by the tree builder
alone. The flat skew over the top's and the slices' registers is
measured by the project's own script.

3.9 Hold at the ports
---------------------

Port budgets count from the clock pin of the register nearest the mean
arrival, and the timer gives that launch no credit for the clock path
that it shares with the capturing register. The 5% derates then act on
the whole insertion of about 615 ps, so an input path needs about 85 ps
of delay at SS and 65 ps at FF. Every input port therefore gets the
kit's hold delay cell ``HB4xp67`` (RVT) as its port buffer, and hold
repair may use ``HB1xp67`` to ``HB4xp67``. These cells are barred for
every other step by the fractional-drive pattern of the dont-use list.
The constraints are read again after each new wire estimate, so that the
reference register is the one at the mean.

4 Results at placement
======================

The placed figures at the SS corner (5% OCV, 30 ps setup uncertainty,
ideal clocks, estimated wires) are given below.

================================ ============== ==============
figure                           slice          top
================================ ============== ==============
cells after repair               21,986         23,302
utilization                      71.0%          46.6% of the
                                                bounding box
worst setup slack                +43.0 ps       +51.6 ps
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

5 Results of the routed top
===========================

The top is routed on M2 to M7 without overflow in its last global route
and with no marker left by the detailed router. Its figures by stage are
given below. Setup is at SS and hold at SS and FF with the flow's 10 ps
margin, in ps. Placement is timed with ideal clocks, and the routed
figures are on extracted parasitics.

============== ========= ===== ======== ======== ======== ========== ========
stage          setup WNS TNS   hold SS  hold FF  cells    cell area  run time
                                                          (um2)      (s)
============== ========= ===== ======== ======== ======== ========== ========
placement      +48.2     0     -9.8     -        18,051   2,019.1    20
clock tree     +24.8     0     +21.6    +6.7     20,011   2,146.6    9
global route   -2.1      -5.3  +28.4    +10.6    19,639   2,009.5    23
detailed route +18.8     0     +27.7    +10.1    19,639   2,009.5    682
============== ========= ===== ======== ======== ======== ========== ========

The detailed route leaves 616,029 um of wire, 38% of it on M7. The global
route puts 8% of the die over the router's comfortable capacity, with the
worst place (202%) at the west mouth of channel 3-4. The clock tree stage
adds the input port buffers (899 ``HB4xp67``) and hold repair's delay
cells. Placement is timed with ideal clocks and its hold is repaired
after the tree.

The routed clock at SS puts the top's registers at 593.6 to 612.9 ps and
the slice clock pins at 368.9 to 375.0 ps. With the slice's own 233.6 to
255.2 ps behind the pin, the slice's registers are at 602.5 to 630.2 ps,
so the flat range is 593.6 to 630.2 ps (36.6 ps). At FF the flat range is
318.7 to 348.7 ps. These flat figures are estimates from the stages'
reports.

The figures above are those of run 39. After the grid change of run 42
the whole sign-off of run 43 gives +38.3 ps of setup at SS and +9.8 ps
of hold, and the project's flat clock report over both routed levels
gives 56.3 ps of skew and 656.5 ps of insertion at SS. That insertion is
over the 640 ps limit and is an open item: the top's routed tree came
out 27 ps slower than before the grid change, with the same aims.
