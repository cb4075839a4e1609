==========================================================
Run 41: rebuilt top and the first make signoff
==========================================================

1 Run
=====

The top was rebuilt from its floorplan with the fixes of run 40 and
the whole flow was run as ``make signoff`` (commit 777f2da, with
``SIGNOFF_RECORD=--record``): both levels to GDS, the whole sign-off of
the slice and then of the top, the proofs of the routed netlists, the
project's own checks on the final netlists and their bad inputs. The
top's layout came out identical in a second build from the same files
(DEF, netlist, SPEF and GDS compared byte for byte).

2 Result
========

The slice passed 26 checks and left only mutants open. The top passed
16 checks, among them slack, clocks, electrical, LVS, DRC and power,
and the proof of its routed netlist. The verdict lines are kept in
runs/signoff (rob_slice.txt and rob.txt). The main figures are given
below.

======================================= ============== ==============
figure                                  rob_slice      rob
======================================= ============== ==============
setup slack at SS (ps)                  +28.8          +42.5
hold slack, worst corner (ps)           +9.8           +8.9
clock latency, mean (ps)                242.1          606.7
clock skew (ps)                         22.5           22.5
port skew (ps)                          13.6           12.7
DRC markers                             0              0
power at the workload (mW)              24.8           209.7
static IR drop, worst rail              0.93%          8.9%
lines and branches covered              100%           100%
======================================= ============== ==============

The project's own checks all passed on the final netlists:

.. code-block:: text

   PASS flat_loop func ss 97.8 ps from u_slice_6/u_window.gen_entry[2].summary_stop
        to u_pointers.head[3]
   PASS flat_hold func ff 9.2 ps (final netlists, parasitics of both levels)
   PASS flat_clock_skew core_clk ss 44.3 ps over 21028 sinks (limit 120 ps)
   PASS flat_clock_insertion core_clk ss 637.0 ps (limit 640 ps)
   PASS scan_shift rob_final: 20 chains, 21051 registers, 256 pattern bits each
   PASS reset_x rob_final: control outputs known after rst_n of 32 and reg_rst_n of 8 cycles
   PASS slvt_share final all (8 slices and the top) 17.6% (limit 28%)

3 Failures
==========

* Design, mutants and the RTL proof of the top failed on the reset
  arming of the RTL assertions, which stood behind an ifdef on the
  synthesis macro. The arming is now plain RTL (commit 4e1dbf1).
* Structure found 42 unread inputs (the cause field of completion ports
  9 to 11 and bits 31:8 of a register write), now allowed with their
  reason, and the crossings check found an entry that matched nothing.
* IR drop: 8.9% on VDD at the centre of u_slice_6 and 6.6% on VSS at the
  centre of u_slice_0, against the top's 2%. Sign-off loads each slice's
  whole power at one node on each of its four M6 supply pins, at the
  slice centre. The solver's currents show it leaving along the 0.288 um
  pin to the nearest M6 to M7 vias, 4.4 and 6.4 um away, and 12.8 mA on
  one pin segment. The top's own cells in the channels beside the slice
  centres drop 15 to 21 mV for the same reason.
* Pending rows that no longer failed (equivalence, parasitics, LVS,
  DRC, power, gate simulation, record) each failed the check by
  themselves, and were removed.

The slice's levels entry keeps the top open until the slice's mutants
pass.
