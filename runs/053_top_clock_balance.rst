==========================================================
Run 53: top register tree balanced by subtree
==========================================================

1 Cause
=======

The first top build with the slice of run 52 stopped in its clock stage,
because the top's registers missed the plan's insertion range by
0.4 ps. The stage's own report gives it:

.. code-block:: text

   registers_mean_ps     579.6
   registers_range_ps    556.0 629.3
   slice_insertion_ps    226.8 246.3 236.2
   flat_skew_ps          73.4
   plan_met              0

The top's RTL had not changed, but the new slice's timing views moved
the timing-driven placement, and the tree that the builder made for it
arrived in two groups about 35 ps apart after repair: the completion
strip and part of the register port at 620 to 630 ps, and every other
register at 555 to 590 ps. The trim aims at the latest register staying
under the flat window, so a spread of 44 ps above the mean held the
mean under 580 ps. Right after the builder, the same tree lay within
16 ps. The spread grew in repair and legalization, which add 1,284 port
buffers and about 1,000 hold buffers beside the strips. Keeping the
tree's cells from repair left the result unchanged.

2 Fix
=====

* The register tree is split into its largest subtrees whose registers
  lie within 15 ps of each other (half the builder's skew bound), and
  each early subtree gets delay cells ahead of it until its mean
  reaches that of the latest. This runs once after the builder and once
  after repair, before the chains ahead of the tree are trimmed.
* The tree's cells are kept from repair, so that repair cannot size
  them down.

3 Result
========

The clock stage on the same placement gave the figures below (scratch
build of commit ed1a335). Eleven subtrees were delayed, seven after the
builder and four after repair.

=================================== ============== ==============
figure at SS, estimated             first build    run 53
=================================== ============== ==============
top registers (ps)                  556.0 to 629.3 577.4 to 607.7
top register mean (ps)              579.6          587.9
slice pins (ps)                     365.4 to 366.7 356.4 to 364.5
flat skew (ps)                      73.4           33.4
hold at FF after the stage (ps)     -23.6          -4.2
plan met                            no             yes
=================================== ============== ==============

The routed figures of this build are those of run 54.
