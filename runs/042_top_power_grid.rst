==========================================================
Run 42: top power grid for the slices' supply pins
==========================================================

1 Cause
=======

Run 41 left the top's static drop at 8.9% on VDD and 6.6% on VSS
(limit 2%). The IR analysis gives each slice its whole power (24.8 mW)
at one node on each of its four M6 supply pins, at the slice centre.
The solver's branch currents in slice 6 show the current leaving that
node along the 0.288 um pin, 5.9 mA on one segment, to the M6 to M7
vias of the straps at x = 57.8 and 68.6 um, 4.4 and 6.4 um away. Two
thirds of each slice's current passed through the four vias next to
its centre, and the top's own cells in the channels beside the slice
centres dropped 15 to 21 mV with it, against 4 to 9 mV at the slice
ends.

2 Fix
=====

* The M7 straps go from a 10.8 um to a 5.4 um pitch, and their offset
  puts a VSS and VDD pair 0.4 um either side of the west column's slice
  centre (x = 62.208 um). Six of the eight slices stand there, and the
  east column's centre lies 1.0 um from a VDD strap.
* The M8 and M9 mesh goes from a 21.6 um to a 10.8 um pitch at the same
  width (1.6 um), so the bumps stay on their straps.

3 Result
========

A first check of the rebuilt top's final DEF with the IR check alone
read 0.64% on VDD and 0.77% on VSS. That run is void: it ran in a build
folder without the slice's sign-off report, so the eight slices carried
no power, and its worst point was a top cell. The whole run of the same
layout (run 43), with every slice loaded, gives the figures below.

=================================== ============ ============
figure                              run 41       run 43
=================================== ============ ============
static drop, VDD                    8.91%        4.35%
static drop, VSS                    6.61%        2.62%
worst point                         u_slice_6    u_slice_3
slice centre voltages, VDD (V)      0.638-0.662  0.670-0.679
M7 capacity at global route         1,724,872    1,465,597
gcell edges short, last global route 0           4
router markers                      0            0
=================================== ============ ============

The slice centres of the west column now sit 0.4 um from their M7
straps, and u_slice_3 in the east column 1.0 um from one. The largest
currents around u_slice_3 are 5 to 7 mA on the M6 pin next to the
strap and 3 to 4 mA on the M8 straps west of it, so most of the
remaining 30 mV lies in the M8 and M9 mesh between the bumps and the
slice centres. The drop stays open. The next attempt is a wider M8 and
M9 mesh and an M7 strap pair over the east column's slice centre too.

The final stage of this build stopped in the scan chain trace:

.. code-block:: text

   Error: final.tcl, 26 scan: chain 16 forks or breaks after 275 flops (0 scan loads)

Repair had put a clock inverter cell (``CKINVDCx16``) on the flush-mask
bit that also feeds the next flop's scan input, and the trace followed
only buffers, inverters and hold cells by name. The trace of the layout
flow and the one of the floorplan check now follow ``CKINV`` cells too.

