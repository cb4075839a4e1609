==========================================================
Run 50: make signoff of both revisions from a clean checkout
==========================================================

1 Run
=====

``make signoff SIGNOFF_RECORD=--record`` ran from a clean checkout of
commit 240d4d2, with an empty build folder. The RTL, testbench, flow and
ECO scripts are those of run 49. The synthesis, both layouts, both
ECOs and the slice views took 11 minutes. The four whole sign-off runs
then went two at a time with four threads each (slice first, then the
top beside the slice's ECO revision, then the top's ECO revision), in
about two and a half hours on a machine that also ran the release runs
of run 51 from the second hour on.

Before the run, the two limits of the sign-off that the ECO works
around were tried again on the build of run 49 (section 4).

2 Result
========

Every level of both revisions ended OPEN, with mutants open at all
four and the top's levels check waiting for its slice. The figures are
given below. Each is the same as in runs 48 and 49, so the build repeats
exactly from a clean checkout.

======================================= ========= ========= ========= =========
figure                                  rob_slice rob       slice ECO top ECO
======================================= ========= ========= ========= =========
verdict                                 OPEN      OPEN      OPEN      OPEN
checks passed                           27        27        28        28
open                                    mutants   mutants,  mutants   mutants,
                                                  levels              levels
setup slack at SS (ps)                  +28.8     +26.3     +28.8     +12.5
hold slack, worst corner (ps)           +9.8      +8.9      +9.8      +8.9
clock latency, mean (ps)                242.1     587.3     242.1     587.4
clock skew (ps)                         22.5      43.0      22.5      42.6
static IR drop, VDD (%)                 0.93      1.98      0.93      1.98
power at the workload (mW)              24.8      211.9     24.8      212.1
DRC markers, router markers             0, 0      0, 0      0, 0      0, 0
changed instances (added, resized)      none      none      0, 0      0, 5
mutants, all and control (%)            73.3, 85  80.0, 70  73.3, 85  80.0, 70
======================================= ========= ========= ========= =========

The project's own checks passed on both revisions: flat setup at SS
+20.4 ps (base) and +4.3 ps (ECO), flat hold +9.0 ps at FF, the
next-head loop +60.3 ps, flat clock insertion 624.3 ps and skew 52.0 ps
(base) and 51.8 ps (ECO), SLVT 24.8% at the top and 18.1% over the
block, scan shift through all chains, four-state reset, the clock-gate
model, and ``port_budget`` at 50% on the ECO revision. Each check's bad
input failed as it must. The routed netlists of the base were proved
equivalent to the RTL.

The verdict lines are in runs/signoff, the changed-instance excerpts in
runs/eco, and the recorded figures in runs/signoff.csv, whose rows of
the top's ECO revision and the slice ECO's changed-cell count were
written by this run for the first time.

3 Fault found
=============

``make signoff`` ended with exit status 1, because the project's own
proof of the ECO revision against the RTL stopped at both levels before
it started:

.. code-block:: text

   equiv.sh: build/rob_slice/synth and build/eco/rob_slice/equiv must share a parent folder
   make[1]: *** [Makefile:139: equiv-eco-rob_slice] Error 1

The proof job runs in the common parent folder of the synthesis and the
proof, and the ECO's proof folders stood under build/eco. The folders of
run 48 show the same stop (a reference netlist and no proof), which was
not seen then. The sign-off's own ``equiv`` check of both ECO
configurations, which proves the ECO netlists against the base's
synthesized netlist and that netlist against the RTL, passed in runs 49
and 50, so the ECO was proved, but not by this second route. The proof
folders now stand beside the synthesis folders (build/rob_slice/equiv_eco,
build/rob/equiv_eco). ``make equiv-eco`` on this build then gave
EQUIVALENT at both levels, with scan_en held at 0 as in the base's
proofs.

4 Sign-off limits tried again
=============================

Both limits of the sign-off command (version 1.6d) that the ECO works
around still hold.

* The top's ECO configuration was run with the ``sdc`` check alone and
  an empty file in place of the ECO's own port constraints, so that only
  the base's 40% constraints were read. It passed (21 of 21 items), with
  ``set_input_delay 380.8`` on ``cmp_valid[0]`` in its audit, so the
  locked 40% entries still bind ahead of the configuration's 50%
  entries.
* The same configuration with its frozen start set to the base's routed
  database stopped at once:

  .. code-block:: text

     error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

Both stand in signoff/pending as rows of the project's own keys whose
reasons start with "tool:", with ``port_budget`` and the changed-instance
reports in their place.

5 Not run
=========

The release runs of the four configurations are run 51. Gate
simulation, coverage and mutants ran inside each whole run and are not
repeated elsewhere.
