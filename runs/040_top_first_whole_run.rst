==========================================================
Run 40: first whole sign-off run of the top
==========================================================

1 Result
========

The routed top of run 39 was given to the whole sign-off run
(commit af8832a, build/signoff/rob_full1). Sixteen checks passed, among
them slack (setup +24.2 ps, hold +10.1 ps), clocks, electrical,
routing, placement, macros, grid and coverage. Every check that reads
the routed netlist stopped before it judged anything, and DRC and LVS
failed on the merged GDS:

.. code-block:: text

   run error yosys exited with 1: final.v:26538: ERROR: Cannot add cell
        `\clk_root_delay_0' because a signal with the same name was
        already created at final.v:5473
   gds/cells fail 8 cells differ between the GDS and the database:
        u_slice_1 (rob_slice) is not at its place in the GDS, ...
   SS fail 25 of 17507 loaded nets have no or partial parasitics:
        clk_root_delay_0, clk_root_delay_1, ...
   SIGNOFF FAIL rob (not signed off): 16 passed; failed: corners; open:
        mutants, gatesim, equiv, rtl, structure, crossings, power, ir,
        drc, lvs, parasitics, levels, record

2 Diagnosis
===========

* The delay and branch buffers that the top's clock script adds (slice
  branch and root delay) were created with the names of the nets that
  they drive. A Verilog module has one name space for nets and
  instances, so the routed netlist could not be read, and equivalence,
  RTL and structure checks, crossings, gate simulation, power and IR
  drop did not run. The extraction joined the same names wrongly, which
  left those 25 nets without parasitics.
* The GDS merge placed each slice from its DEF point. For the four
  slices in FS orientation the reader mirrored the cell about that point
  without adding the slice's height, so u_slice_1, 3, 5 and 7 lay
  43.2 um too low, over their neighbours. That gave 795,014 DRC markers
  in the sampled windows and made the LVS trace impossible.
* The pending row of the corners check listed a failure that no longer
  occurred, which fails the check by itself.

The early run of the same placement still had 3.9% of the rows beyond
the tap distance: the row pieces in the blocked vertical channel had
their taps removed with the blockage but stayed as rows.

3 Fix
=====

* The clock script names every net that it creates with a ``_net``
  suffix, so buffers and nets never share a name.
* The GDS merge places every hardened block again from its DEF
  location, orientation and LEF size after reading the DEF. The slice's
  own GDS, whose only blocks are the register files, is unchanged by
  this (byte for byte).
* The top's floorplan removes the row pieces that lie wholly in a hard
  blockage, with their taps (330 pieces, 931 taps).
* The corners row left signoff/pending.

The top was rebuilt from its floorplan with these changes (run 41).
