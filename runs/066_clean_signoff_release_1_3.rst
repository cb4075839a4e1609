==========================================================
Run 66: make signoff of release 1.3 from a clean checkout
==========================================================

1 Run
=====

``make signoff SIGNOFF_RECORD=--record`` was started from a clean
checkout with an empty build folder, first of commit f4d1546 and then,
after the faults below, of commit a81e8c0, which is release 1.3. The
second build rebuilt both levels and both ECOs, and its layouts, ECOs
and own checks repeat those of the working build of runs 62 and 65
exactly, at four threads. The slice's whole run ended OPEN. The whole
runs of the top, of the slice's ECO revision and of the top's ECO
revision had not ended when the session stopped, so their verdicts and
figures are not recorded here, and the release runs of the tops were
not started.

2 First build
=============

The first clean build, of commit f4d1546, was stopped in its whole
runs after three faults:

* Sign-off's grid check failed on the slice: 33,600 supply pins (every
  scan flop and every fill cell) were on no net. The flow held the nets
  of the port buffers from repair, and the supply nets were among them,
  so ``global_connect`` could no longer join cells placed later.

  .. code-block:: text

     FAIL  grid         6 of 7 items passed, 13 s
             fail pins: 33600 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_1006/VDD, FILLER_0_1006/VSS, FILLER_0_1012/VDD, FILLER_0_1012/VSS, FILLER_0_1020/VDD and 33595 more

* The ECO revision's flat setup missed by 1.1 ps, from
  ``lsf_record[100]`` into a fault-record register behind its gate,
  after the late change's rerouting (base +2.4 ps).
* The own check ``port_budget`` could not run: its period was read from
  the design file before the function that reads it was defined, so it
  was given no period (``could not convert string to float``).

The supply nets are now left out of the held nets, setup repair keeps
10 ps of margin on the fault records as on the completion inputs, and
the check reads the period when it runs (commit a81e8c0). The top of
the second build has +36.9 ps at SS (first build +11.7 ps).

3 Slice
=======

The whole run of ``rob_slice`` ended OPEN, with every check but the
mutants passed:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1969 s
   SIGNOFF OPEN rob_slice (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures against release 1.2 (run 59) are given below.

=================================== ============== ==============
figure                              release 1.2    release 1.3
                                    (952 ps)       (909 ps)
=================================== ============== ==============
power at the workload               22.003 mW      22.613 mW
setup / hold (SS, FF)               +27.9 / +7.6   +20.4 / +9.0
clock latency / skew                217.3 / 25.4   221.7 / 22.1
static drop, VDD / VSS              0.93% / 0.93%  0.95% / 0.96%
SLVT share                          10.7%          8.6%
cells synthesized                   18,480         19,307
coverage, lines / branches          100% / 100%    100% / 100%
mutants, all / control              73.3% / 80%    73.3% / 80%
=================================== ============== ==============

The power profile by kind of cell (runs/power/rob_slice.txt) puts the
combinational logic and buffers at 3.307 mW (release 1.2: 3.043 mW),
the clock tree at 0.637 mW (0.620 mW) and the flops at 0.740 mW
(0.748 mW). The register files' read and write energy rises with the
clock, from 2.547 to 2.668 mW each.

4 Not done
==========

The whole run of ``rob_slice_eco`` also ended OPEN (28 passed, mutants
open, frozen passed). The whole runs of ``rob`` and ``rob_eco`` were
running when the session stopped: ``rob`` had passed 25 checks, power,
IR, slack, clocks, routing, gate simulation and coverage among
them, and ``rob_eco`` 13, slack and frozen among them, with nothing
failed. Their verdicts and rows of runs/signoff.csv are missing. The
top's instance file of the power check gives 13.97 mW for the top's own
cells, so the block draws about 194.9 mW with eight slices at 22.61 mW,
0.1 mW under its goal. The release runs other than the slice's (run 67)
are missing.
