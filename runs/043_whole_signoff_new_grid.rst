==========================================================
Run 43: make signoff with the new top grid
==========================================================

1 Run
=====

``make signoff`` rebuilt both levels from the grid change of run 42
(commit dfffc19, ``SIGNOFF_RECORD=--record``) and took them through the
whole sign-off and the project's own checks. It took 58 minutes with
four threads, on a machine shared with other runs. The bench of that
commit was the one before the mutant work, so the mutant figures of
both levels were measured again afterwards with the bench of commit
2d67a80, each by the mutant check alone.

2 Result
========

The slice passed 26 checks and left mutants open. The top passed 26
checks, failed IR drop and left mutants and the slice's level open.
The verdict lines are in runs/signoff, and the figures that sign-off
recorded in runs/signoff.csv. The main figures are given below.

======================================= ============== ==============
figure                                  rob_slice      rob
======================================= ============== ==============
setup slack at SS (ps)                  +28.8          +38.3
hold slack, worst corner (ps)           +9.8           +9.8
clock latency, mean (ps)                242.1          633.5
clock skew (ps)                         22.5           29.8
port skew (ps)                          13.6           14.7
DRC markers                             0              0
power at the workload (mW)              24.8           210.0
static IR drop, worst rail              0.93%          4.35%
lines / branches covered                100% / 100%    100% / 99.4%
mutants, all / control (bench 2d67a80)  66.7% / 85%    76.7% / 65%
======================================= ============== ==============

The own checks on the final netlists gave:

.. code-block:: text

   PASS flat_loop func ss 86.9 ps from u_slice_6/u_window.gen_entry[2].summary_stop
        to u_pointers.head[4]
   PASS flat_hold func ff 2.5 ps (final netlists, parasitics of both levels)
   PASS flat_clock_skew core_clk ss 56.3 ps over 21028 sinks (limit 120 ps)
   FAIL flat_clock_insertion core_clk ss 656.5 ps at u_io.slice_alloc_index[5]
        (limit 640 ps)
   PASS scan_shift rob_final: 20 chains, 21051 registers, 256 pattern bits each
   PASS slvt_share final all (8 slices and the top) 18.0% (limit 28%)

3 Diagnosis
===========

* The top's routed tree came out 27 ps slower than in run 41 (mean of
  its registers 606.7 to 633.5 ps) with nothing changed but the grid.
  The clock stage's own log shows where:

  .. code-block:: text

     cts: registers 307.9 ps, slice pins 203.0 ps, gap to the slice insertion -150.8 ps
     cts: registers 644.3 ps, slice pins 379.1 ps, slice pins aimed at 376.0 ps

  The register tree came out 47 ps quicker than in run 41 (355.0 ps),
  so the delay chain in front of it had to make up 150.8 ps instead of
  108.0 ps, and it ended 39 ps past the registers' aim of about 605 ps
  (slice pins at 376 ps, the slice's 242 ps inside, 13 ps of lead). The
  chain is sized from the delay of its first cells, so a long chain
  overshoots. The flat insertion then passes its limit at the top's
  allocation strip. The next build measures the chain after it is
  built and trims it to the aim.
* Flat hold at FF fell from 9.2 to 2.5 ps for the same reason, and
  stays positive.
* The IR drop is discussed in run 42.

The flat clock insertion and the IR drop are listed in signoff/pending
with these figures.
