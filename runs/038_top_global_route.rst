==========================================================
Run 38: top global route and repair on its routes
==========================================================

1 Failures
==========

With the hold fix of run 36 the global route of the clock-tree database
ended near the old figures, but repair on its routes failed in three
ways, one after the other.

Design repair buffered the nets over the slices against the noise of
their neighbours, which the layout tool does on its own and which no
limit of this design asks for:

.. code-block:: text

   [INFO RSZ-9972] Found 6912 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 78755 buffers in 58400 nets.
   0 | ... | -8823.161 | -6797102.9 | 4898 | u_retire.allow$_DFF_P_/D

The global route also led wires across the notch, outside the L, because
its grid covers the bounding box. The one gcell edge that stayed short in
run 33 lies on the notch's inner corner.

Once repair had run, the update of the routes gave up and routed every
net anew, with more overflow than before:

.. code-block:: text

   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 45315.
   [WARNING GRT-9017] Incremental routing left the die too crowded, so all nets are routed anew.
   [ERROR GRT-0232] Routing congestion too high.

When the nets were routed anew without a second repair, some long nets
took other ways round the corner and came out far slower than the repair
had seen them (setup -443.6 ps into ``u_slice_7/cmp_cause[40]``, an
``INVx4`` with 498 ps of slew on 68 fF).

2 Fix
=====

* The tool's noise repair is turned off through its hook file (the proc
  ``skip_noise_repair``), so repair keeps to the libraries' limits.
* Every routing layer is obstructed over the notch.
* Repair runs on the first routes, all nets are then routed anew, and a
  second repair runs on those routes with the routes updated in place.
* The global routes are accepted with overflow and the overflow is
  reported (the first route keeps one or two edges short at the corner).

3 Result
========

The figures are those of the final global routes, at SS for setup and
with the flow's 10 ps hold margin.

=============================== ============ ============
figure                          run 35       run 38
=============================== ============ ============
gcell edges short               0            0
die over comfortable capacity   10%          7%
worst place                     186%         200%
setup WNS at SS (ps)            -77.0        +34.5
hold WNS at SS (ps)             -107.5       +28.4
hold WNS at FF (ps)             -            +10.4
=============================== ============ ============

The worst place is now the west mouth of channel 3-4 (23.9, 189.2 um),
where the allocation pins of ``u_slice_4`` and ``u_slice_5`` enter beside
the slices' own pins. The run 38 figures are on the placement of run 39.
