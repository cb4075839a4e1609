==========================================================
Run 34: top clock tree and slice branch
==========================================================

1 Change
========

The clock plan of the floorplan document was built on the placement of
run 33: the register tree with the slice pins taken off, a branch of
its own for the slice pins, and delay buffers on the early branch and
at the root. A first try with RVT tree cells put the registers at 645 ps
before any delay was added, so the tree's cells are LVT.

2 Result
========

The insertion at SS is given below, with the slice's register insertion
of 232.2 ps taken from its clock report.

=============================== ============ ===========================
figure                          plan         result
=============================== ============ ===========================
top registers, mean             580 to 640   607.2 (600.4 to 615.6)
slice clock pins, mean          370 to 390   395.3 (383.4 to 410.9)
skew over the top's registers   30           15.1 (21.9 at FF)
=============================== ============ ===========================

Setup met at +45.7 ps on estimated wires. Hold missed by 98.3 ps at 983
ends, almost all input strip registers: their inputs count from the
registers' mean arrival, which is 600 ps into the tree, so the 5% OCV on
the unshared clock path outweighs the short input wire. Repair stopped
at its buffer limit after 3,608 hold buffers:

.. code-block:: text

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
   inserting 3608 buffers

3 Open points
=============

The slice pins are 5 ps past their range and spread over 27 ps, because
the far leaves are one buffer deeper. The slice's report moved to
242.7 ps after this run, so the branch must be timed again on the
slice's final views. The hold of the input strips needs a decision on
the input delays' reference and common-path credit before more padding.
