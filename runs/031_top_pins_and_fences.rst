==========================================================
Run 31: allocation pins by slice and strip fences
==========================================================

1 Change
========

Each slice's allocation word was placed in the mouth of the channel
that its pins face (the south leg's in channel 4-5, one track apart), the
strips were fenced beside their pins after the scan swap, and soft
blockages covered the pin channels and the vertical channel.

2 Result
========

The run failed at legalization. Detailed placement moved cells by up to
205 um, and setup fell to -386 ps:

.. code-block:: text

   average displacement       18.6 u
   max displacement          205.2 u
   delta HPWL                   49 %
   [WARNING GRT-9012] 19% of the die asks for more than detailed routing can
   fill, up to 2124% near (122.0, 190.4) um.

3 Diagnosis
===========

The legalizer keeps every cell that is not a member out of a fence,
while the global placer does not, so the logic inside the large fences
was pushed out into the vertical channel. The global placer also placed
cells in the notch, which has no rows. A second try with tight fences
and a blockage over the notch still moved cells by 18 um on average,
because repair added its buffers to the fences of their drivers (the
allocation fence of channel 4-5 held 520 cells for 256 registers).
