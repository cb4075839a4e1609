==========================================================
Run 35: first global route after the clock tree
==========================================================

1 Result
========

The global route of the clock-tree database converged to no short
gcell edge, but the die was crowded again and timing was missed:

.. code-block:: text

   [WARNING GRT-9012] 10% of the die asks for more than detailed routing
   can fill, up to 186% near (164.2, 79.8) um.
   worst slack max -77.00
   worst slack min -107.51

The run was stopped during repair on the global routes, before the
detailed route, which is started only with the die uncrowded and timing
nearly met.

2 Diagnosis
===========

The 3,608 hold buffers of run 34 stand beside the input strips and in
the pin channels, and the worst place is channel 1-2 east, at the
control pins of ``u_slice_2`` and ``u_slice_3``. Setup on global routes
is 120 ps worse than on estimates. Nothing was routed in detail, and no
sign-off check was run on the top.
