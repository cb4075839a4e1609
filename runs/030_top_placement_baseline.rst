==========================================================
Run 30: top placement with the synthesized netlists
==========================================================

1 Purpose
=========

The top was placed again from the netlists of the 120-group synthesis,
with the flow as it stood, to measure the congestion that the trial
global route had shown.

2 Result
========

Setup met at placement (+40.6 ps at SS, ideal clocks), but the global
route reported the die as crowded:

.. code-block:: text

   [WARNING GRT-9012] 8% of the die asks for more than detailed routing can
   fill, up to 178% near (0.0, 189.2) um.
   A first detailed routing leaves 11165 violations among 21459 nets

The crowded places were the west mouth of channel 3-4, the junction of
the vertical channel with channels 3-4 and 1-2, and M7 columns over the
west end of slices 5 and 6.

3 Diagnosis
===========

The allocation pins were cut into thirds in port order, so the mouth of
channel 3-4 carried words of the south leg, while the words of
``u_slice_4`` and ``u_slice_5`` came down on M7 from the mouths above.
The commit fence of the floorplan held no register, because the scan
swap replaces every flop after the fence was made, and the top's logic
spread along the vertical channel.
