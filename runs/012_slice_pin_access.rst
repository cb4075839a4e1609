==========================================================
Run 12: slice detailed route and the macro pins
==========================================================

1 Purpose
=========

First detailed route of the slice, after a global route that closed
without overflow (the first routes were 260 tracks short on 154 gcell
edges).

2 Result
========

The router stopped before routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_payload_sram.u_macro/rdata_out[0]
   (fakeregfile_128x64). 398 pins have none ... 398 pins of blocks lie on
   no track of their layer

The macro pins are M4 stubs 0.024 um tall whose centres lie 0.060 um
plus a multiple of 0.048 um above the macro's origin. The macros sit on
the core edge at y = 1.08 um, which puts every pin centre at 1.14 um
plus a multiple of 0.048 um. The kit's M4 tracks start at 0.012 um with
a pitch of 0.048 um, so every pin lay exactly half a track off.

3 Fix
=====

The slice's M4 track grid is laid with an offset of 0.036 um, through
the pins. The macros stay flush with the core edge, as the floorplan
check requires, and the top never routes M4 over a slice. The route
then closed as given below.

=============================== ============== ==============
figure                          before         after
=============================== ============== ==============
macro pins without access       398            0
router markers at the end       not routed     0 (244, 6, 1
                                               in the last
                                               iterations)
detailed route time             stopped        9 s
wire length                     none           189,184 um
=============================== ============== ==============

4 Open points
=============

The abstract of the slice covers M1 to M6 with obstructions over the
whole outline, pins included, as the view writer makes it. Whether the
top's router reaches the M5 pins through that was not checked here.
