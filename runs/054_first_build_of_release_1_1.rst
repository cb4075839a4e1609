==========================================================
Run 54: first whole build of release 1.1
==========================================================

1 Run
=====

The RTL of run 52 and the clock stage of run 53 were taken through both
layouts, both ECOs and the project's own checks (``make rob_slice-final
rob-final eco checks-final checks-eco`` in a working build), and the
slice through a first whole sign-off run from a clean checkout of
commit ed1a335. Two faults stopped the build, and each was fixed before
the clean run of release 1.1 (run 55).

2 Faults and fixes
==================

2.1 Top ECO
-----------

The top's ECO stopped on a completion port:

.. code-block:: text

   eco: base with the new budgets, setup -67.1 ps, hold 19.3 ps at ss
   Error: eco.tcl, 188 eco: no input cell for cmp_data[184] meets setup and hold

With the balanced tree of run 53 the completion strip sat at the
registers' mean, where in release 1.0 it had arrived about 25 ps late,
so most completion ports fell under the ECO's 10 ps margin at 50%. One
of them, ``cmp_data[184]``, had a hold buffer from repair
(``BUFx2_ASAP7_75t_R``) ahead of its port buffer, and the script tried
only that first cell, among hold cells no wider than it. The script now
takes the whole buffer chain from the pin, and each cell of it, from
the pin on, takes the slowest candidate that lets the port meet, hold
cells first and then plain buffers. That build changed 165 cells
(0.76%) with +26.8 ps of setup after the ECO.

2.2 Slice SLVT share
--------------------

The project's own check failed on the routed slice:

.. code-block:: text

   FAIL slvt_share final rob_slice 30.9% (7137 of 23065 cells, limit 28%)
   FAIL slvt_share final all (8 slices and the top) 30.4% (61455 of 202046 cells, limit 28%)

Repair had swapped about 5,000 more cells to SLVT than in release 1.0
(17.4%), on the slice's existing paths from the landing registers and
``h`` into the slot status, not on the new logic. The swap of SLVT cells
with slack back to LVT, which the top's final stage already ran, moved
into the flow library and now also runs at the slice, aiming at 25%
with a setup floor of 15 ps. The first 700 cells went back (30.9% to
27.9%), and the next batch would have taken the slack under the floor.

3 Result
========

The build after both fixes (commit c654376) gave the figures below. The
slice change also moved the top: its base has 20,708 instances (the
build before had 21,576), and its ECO changes six input cells. The ECO
goal was set from the earlier count (431) when run 55 started, and
then to 2% of 20,708 (414).

=================================== ============ ============
figure                              release 1.0  run 54
=================================== ============ ============
slice SLVT share                    17.4%        27.9%
top SLVT share                      24.8%        25.0%
all SLVT share                      18.1%        27.7%
slice setup at the final stage (ps) +26.8        +15.4
top registers, estimate (ps)        578 to 619   582 to 603
top ECO cells changed               5            6
top ECO setup (ps)                  +12.5        +16.6
flat setup, base and ECO (ps)       +20.4, +4.3  +15.4, +4.4
flat loop (ps)                      +60.3        +119.3
flat insertion (ps)                 624.3        606.8
flat skew (ps)                      52.0         41.8
=================================== ============ ============

The slice's whole run of the first build (before the SLVT swap) ended
OPEN with 27 checks passed and the mutants open at 73.3%, the power
goal met at 22.07 mW. Its control mutants fell from 85% to 80% with one
new survivor in the fault read's kind test, which only adds reads
(verification section 6). Every own check passed on both revisions
after the fixes.
