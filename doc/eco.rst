==========================================================
ROB-G96 reorder buffer: interface ECO
==========================================================

1 Change
========

The core floorplan of the next stepping changes two things at the
block's edge, and both revisions of the block are delivered:

- The commit bus (``commit_mask``, ``commit_checkpoint`` and
  ``commit_mapping``, 190 pins) moves from the north edge of the west
  leg to the west edge, into the mouth of the north strip beside the
  allocation pins. The flush pins stay on the north edge.
- The input delay of the completion ports (``cmp_valid``, ``cmp_data``)
  and the output delay of the commit ports are tightened from 40% to
  50% of the period.

The new floorplan still awaits the rename owner's approval, so the base
stays the main revision until then. The base is frozen. Its RTL, constraints and layout scripts stay as they
are, and ``make`` still rebuilds it. The ECO revision is made by a
script that starts from the base's routed database of each level and
writes the revision's own database, netlist, parasitics and GDS. The
clock tree, every flop's place and the slice outlines are kept, no flop
is added, and at most 2% of a level's instances may be added, resized
or moved. No RTL or testbench change is needed, so ``eco/`` holds no
patch.

2 Pin plan
==========

The west edge faces slices except at the channel mouths. The north
strip ends in such a mouth, 11.88 um high, between the north edge of
``u_slice_7`` (y = 342.36 um) and the die's north edge (y = 354.24 um).
It was kept free of pins in the base for this change. The usable span
is 10.88 um, 0.5 um inside each end. The commit pins are spread evenly
over the places of that span, which are every M4 track and every M6
track that no M6 strap of the grid covers within 0.1 um, as in the
allocation mouths. The mouth and its use are given below, with the
count of places that the ECO script finds.

================================= =========== ========= ======== =======
stretch                           layers      places    pins     use
================================= =========== ========= ======== =======
north strip mouth, every track    M4, M6      332       190      57%
================================= =========== ========= ======== =======

At two tracks' spacing the mouth would hold under 190 pins, so every
track is used, as in the allocation mouths (77% of the places in the
mouth of channel 4-5, routed clean in the base). No place outside the
north strip is needed.

The commit output registers and their output buffers stay where the
base put them, in a region of the west 48 um of the north strip, along
the old pins at y = 352.3 to 354.0 um. Each net is rerouted from its
buffer to its new pin. The buffer furthest east gets the southernmost
pin, so that wires running down from the buffers and then west do not
cross. The few pins at the top of the mouth lie level with the buffers,
and the router takes those wires on another layer. The commit pins'
old places on the north edge are left empty, and the flush pins keep
theirs.

3 Timing budgets
================

Both budgets are counted, as at every port, from the mean clock arrival
at the port registers. At 50% the external share is 454.5 ps of the
909 ps period of release 1.3 (476 ps of 952 ps up to release 1.2). The inside share is then the period less the external
share, the setup uncertainty of 30 ps, the 5% derate on the clock's
insertion, and the register's clock-to-output or setup time. The
figures below are from the routed base of run 48, at SS with extracted
parasitics and the 5% derate.

At 909 ps the base's setup repair also reads the 50% completion budget
and 10 ps of margin, with the same margin on the fault records, and the
inputs that reach a clock gate's enable get a plain ``BUFx4f`` at the
pin in place of the hold delay cell (run 62). On the base of release
1.3.1, whose route stage also gives slack beyond its margin back for
power, the three record-gate enables then keep +98.7, +93.3 and +78.4 ps
at 50% (``g_record[0]`` to ``[2]``), the worst completion register
+152.6 ps and the worst commit output +74.6 ps after the ECO, at SS with
one corner loaded (``make eco-timing``), and the ECO resizes no cell
(run 70). The tables of this section give the base of run 48 at 952 ps.

3.1 Commit outputs
------------------

The worst commit path is given below, on the base (its pins on the
north edge) and on the ECO revision (its pins in the west mouth), both
timed with the 50% budget.

============================================ =========== ===========
item (ps)                                    base        ECO
============================================ =========== ===========
launch clock at the register (late)          618.8       618.8
register clock to output (SDFHx1, QN)        145.5       145.5
inverter, hold cell, output buffer and wire  131.6       166.3
arrival at the pin                           895.9       930.6
slack at 50%                                 149.0       114.3
slack at 40%                                 244.2       not timed
============================================ =========== ===========

The wire from the output buffers along the north strip to the west-edge
mouth adds 34.7 ps to the worst path, and no cell needs to change for
the commit outputs.

3.2 Completion inputs
---------------------

Completion enters on the south edge through a hold delay cell beside
each pin into the completion strip along the south edge. Most of its
endpoints are registers within a few microns of the pins and keep over
15 ps of slack at 50%. Three endpoints are not registers: the enables of
the clock gates of the three fault-record strips, which completion
ports 9 to 11 open in the cycle in which they carry a fault. The clock
gate's clock pin is reached about 170 ps before the registers behind
it, and the path passes the input cell and five more cells before the
gate's setup. Those endpoints are given below.

=================================================== ======= ======= =======
endpoint (slack in ps)                              40%     50%     ECO
=================================================== ======= ======= =======
``u_io.g_record[2].u_record_gate.u_icg/ENA``        32.6    -62.6   above 15
``u_io.g_record[0].u_record_gate.u_icg/ENA``        50.6    -44.6   16.9
``u_io.g_record[1].u_record_gate.u_icg/ENA``        53.0    -42.2   above 15
worst completion register                           110.6   15.4    15.4
=================================================== ======= ======= =======

The ECO closes these paths by resizing the input cells of the ports
that miss setup, and nothing else. A port's input cells are the buffer
chain from its pin to the first logic cell: the port buffer, and any
hold buffer that repair put ahead of it. Each cell of the chain, from
the pin on, takes the slowest candidate that lets the port meet setup
with 10 ps of margin and keep 3 ps of hold at SS and at FF, where the
minimum input delay stays 0. The candidates are the kit's hold cells
(SLVT, four to one stages) and then SLVT buffers, because the 50%
budget also delays the data for hold. Where no candidate is enough, the
cell keeps the quickest and the next cell of the chain is tried. Every
candidate is as wide as the cell or narrower, so the cell keeps its
place and a gap is closed by fill. The cells chosen on the base of
release 1.2 (runs 57 and 59) are given below.

================= ========== ======================== ======= =======
port              cell       size after               setup   hold
================= ========== ======================== ======= =======
``cmp_data[172]`` input14377 ``HB4xp67_ASAP7_75t_SL`` 52.8 ps 13.3 ps
``cmp_data[190]`` input14391 ``HB4xp67_ASAP7_75t_SL`` 49.3 ps 14.7 ps
``cmp_data[208]`` input14405 ``HB4xp67_ASAP7_75t_SL`` 17.4 ps 12.9 ps
``cmp_valid[9]``  input14502 ``HB4xp67_ASAP7_75t_SL`` 40.4 ps 41.3 ps
``cmp_valid[10]`` input14492 ``HB4xp67_ASAP7_75t_SL`` 48.1 ps 52.3 ps
``cmp_valid[11]`` input14493 ``HB3xp67_ASAP7_75t_SL`` 12.1 ps 45.8 ps
================= ========== ======================== ======= =======

Each base cell was ``HB4xp67_ASAP7_75t_R``. Setup is the worst path from
the port at SS, and hold the least of SS and FF. Release 1.1 resized the
same six cells, all to ``HB4xp67_ASAP7_75t_SL``, and release 1.0 (run
48) five of them, all but ``cmp_valid[9]``.

4 Instance budget
=================

The instances of a level are counted once, in one way, by the
changed-instance report: every instance of the routed base except the
fill and decap cells, which only fill the rows around the cells and are
put back after any change. The count therefore holds the standard
cells, the well taps, the tie cells and the hard instances (the eight
slices at the top, the two register files in the slice). The budget of
each level is 2% of that count, rounded down, and the goal
``eco_changed_cells`` of each ECO configuration carries the same number.
The figures of release 1.3.1 (run 69), release 1.3 (runs 66 and 68),
release 1.2 (runs 57 and 59), release 1.1 (runs 54 and 55) and release
1.0 (run 48) are given below. The slice of release 1.3.1 is that of
release 1.3.

================================= ============ ============ ============ ============ ============ ============ ============ ============ ============
figure                            top, 1.3.1   top, 1.3     slice, 1.3   top, 1.2     slice, 1.2   top, 1.1     slice, 1.1   top, 1.0     slice, 1.0
================================= ============ ============ ============ ============ ============ ============ ============ ============ ============
instances of the base (no fill)   19,524       18,823       25,096       19,332       24,118       20,708       23,681       21,676       23,700
2% of them                        390          376          501          386          482          414          473          433          474
cells added                       0            0            0            0            0            0            0            0            0
cells resized                     0            0            0            6            0            6            0            5            0
cells moved                       0            0            0            0            0            0            0            0            0
cells removed                     0            0            0            0            0            0            0            0            0
fill cells added                  0            0            0            1            0            0            0            6            0
ports moved                       190          190          0            190          0            190          0            190          0
clock tree cells changed          0 of 156     0 of 166     0 of 239     0 of 154     0 of 240     0 of 156     0 of 244     0 of 164     0 of 265
flops moved or added              0 of 1,652   0 of 1,652   0 of 2,570   0 of 1,652   0 of 2,570   0 of 1,652   0 of 2,570   0 of 1,652   0 of 2,567
nets routed again                 190          190          0            202          0            202          0            200          0
================================= ============ ============ ============ ============ ============ ============ ============ ============ ============

5 Procedure
===========

The ECO of each level runs on a copy of the base's routed database, in
one layout session, and writes the revision's database, DEF, netlist,
SPEF and reports (``make eco``, which also streams the GDS of both
levels and writes the slice's views). The top's ECO runs these steps:

1. The base's instances (name, cell, place, orientation), its ports'
   shapes, its clock-tree cells and its flops are recorded.
2. The commit pins are taken off the north edge and placed in the
   north strip's mouth (section 2).
3. The ECO's port constraints are read over the base's, and the input
   cells of the completion ports that miss setup are resized (section
   3.2). No other repair runs.
4. Fill closes the gaps of narrower cells, and fill that lands in the
   vertical channel's blockage is taken out again.
5. The commit nets and the nets of the resized cells lose their wires
   and are routed again, with every other wire kept.
6. The database is checked for placement and antennas, the parasitics
   are extracted, and the changed-instance report compares the result
   with step 1. The script stops if a clock-tree cell or a flop changed,
   a flop was added, or more than 2% of the instances changed.

The ECO revision is then proved equal to the base's synthesized netlist
and to the frozen RTL by sign-off, and to the RTL by the project's own
proof (``make equiv-eco``). It is signed off with its own configuration,
which includes the locked limits and holds the result to the base's
routed database in its frozen table (ports, logic, clock tree,
placement, outline and the M8 and M9 grid). Its goal bounds the added,
resized and moved instances to the 2% of section 4. The configuration
also states the 50% port entries, but sign-off binds the locked 40%
entries of those ports first, and it passes on the base's constraints
(run 47). The project's own check ``port_budget`` therefore holds the
ECO revision's functional constraints, as written for hand-off, to 50%
at all 228 completion and 190 commit ports, and fails on the base's.

The slice's ports do not change, because the completion inputs and the
commit outputs of the block are registered in the top's strips, and
the slice sees only those registers. Its port budgets are the team's
and stay as they are. The slice's ECO revision is still made by the ECO
flow from its routed database and signed off under its own
configuration, whose frozen table keeps every cell, wire, pin and
orientation, so that the run shows that nothing changed.

6 Results
=========

The ECO runs and their figures are recorded in runs 47 and 48, and the
sign-off verdicts of both revisions in the README.

7 Review
========

The plan was reviewed as the architecture was. The findings are rows
E1 to E9 of the design review.
