==========================================================
Run 33: placement density and fault-record segments
==========================================================

1 Change
========

Two trials decided the last placement settings. Holding the loop,
pointer and flush-mask registers at the inner corner raised the
predicted router markers from 5,035 to 9,383 (5,911 with the flush mask
left free), so it was dropped. A placement density of 0.35 in place of
0.60 spread the logic along channel 2-3 and cut the markers to 1,788.
The fault records, which had gathered at the inner corner, are now
fenced in segments of 16 under their own pins.

2 Result
========

=========================== ============ ============
figure                      run 32       run 33
=========================== ============ ============
setup WNS at SS (ps)        +50.8        +45.5
die over comfortable        4%           none
gcell edges short           1            1
predicted router markers    5,035        1,803
=========================== ============ ============

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion.
   Vertical capacity:7 usage:10 at (136.23, 176.70) - (136.80, 177.27)

The one short gcell straddles the notch's inner corner, where part of it
lies outside the die. A capacity cut on that corner made the router pass
it with 30 wires on 3 tracks and was taken back. The predicted markers
left are in the junction beside that corner.
