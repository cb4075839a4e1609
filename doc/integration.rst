==========================================================
ROB-G96 reorder buffer: integration notes
==========================================================

1 Block
=======

The reorder buffer is delivered as the hardened top ``rob`` with eight
copies of the hardened slot slice ``rob_slice`` inside it. The outline
is an L whose notch, the north-east quarter of the bounding box, is left
for the load-store unit's tag arrays. Its ports, their fields and the
rules seen at them are given in the interface document, and their edges
in the specification, section 3.1.

Two revisions are delivered. The base is the main revision. The ECO
revision serves the core floorplan of the next stepping, and is made by
a script on the base's routed databases (interface ECO document,
section 5). It moves the commit bus to the west edge and tightens the
completion and commit budgets to 50% of the period. The slice is the same in both
revisions.

The figures in these notes come from the layout build of commit
eb8ab68, in which the top was rebuilt with its delay chains trimmed and
the ECO was then run on it. The flat figures come from the project's
own checks on that build (``make checks-final`` and
``make checks-eco``).

2 Hand-off views
================

``make handoff`` collects the views of each revision and level into a
folder of its own, and writes ``build/handoff/SHA256SUMS`` over every
file. None of them is committed. The targets and their folders are
given below.

=============================== ================================== ============================
target                          folder                             built from
=============================== ================================== ============================
``make handoff-base-rob_slice`` ``build/handoff/base/rob_slice``   ``build/rob_slice/layout``
``make handoff-base-rob``       ``build/handoff/base/rob``         ``build/rob/layout``
``make handoff-eco-rob_slice``  ``build/handoff/eco/rob_slice``    ``build/eco/rob_slice``
``make handoff-eco-rob``        ``build/handoff/eco/rob``          ``build/eco/rob``
=============================== ================================== ============================

``make handoff-base`` and ``make handoff-eco`` build one revision, and
``make handoff`` both. Every folder holds the views below, named after
its level. The ECO folders also hold the changed-instance report.

====================== ============================ ======================== ==========================================
view                   slice                        top                      made by
====================== ============================ ======================== ==========================================
routed database        ``rob_slice.odb``            ``rob.odb``              the final stage, or the ECO script
layout (DEF)           ``rob_slice.def``            ``rob.def``              the final stage, or the ECO script
GDS                    ``rob_slice.gds``            ``rob.gds``              the DEF streamed with the kit's cells
netlist                ``rob_slice.v``              ``rob.v``                as the database, without supply pins
parasitics (SPEF)      ``rob_slice.spef``           ``rob.spef``             extraction of the routed database
scan chains            ``chains.txt``               ``chains.txt``           traced in the routed netlist
abstract (LEF)         ``rob_slice.lef``            ``rob.lef``              the views session at SS
Liberty, SS            ``rob_slice_ss.lib``         ``rob_ss.lib``           a views session at SS
Liberty, TT            ``rob_slice_tt.lib``         ``rob_tt.lib``           a views session at TT
Liberty, FF            ``rob_slice_ff.lib``         ``rob_ff.lib``           a views session at FF
constraints, func      ``rob_slice_func.sdc``       ``rob_func.sdc``         written from the routed database
constraints, shift     ``rob_slice_shift.sdc``      ``rob_shift.sdc``        written from the routed database
changed instances      ``changes.rpt`` (ECO only)   ``changes.rpt`` (ECO)    the ECO script
====================== ============================ ======================== ==========================================

The top's GDS takes the slices from the slice GDS of its own revision.
The register file has no layout in the kit and keeps its LEF pins in
both GDS files.

Each timing view is written in a session with one corner loaded, from
the routed database, its parasitics and the functional constraints
without the input driving cell, so that each view has its own corner's
clock to output and no driver delay in its arcs. The top's views are
timed with the slice views of the same revision. The timing model of
the top leaves out the exceptions that end on internal pins or on a
capture clock, which are the crossing bounds and the reset inputs'
bounds. Its checks at ``rst_n``, ``reg_rst_n`` and the register port are
therefore those of plain synchronous inputs, and are tighter than the
constraints.

The abstract of each level is its bounding box, with every layer
obstructed over the whole box. At the top this includes the notch, so
the abstract must be cut to the L before the tag arrays are placed in
the notch.

The constraints of each mode are written from a session that has read
them over the routed database and its parasitics at SS and FF. Each
file therefore holds every port budget against the register that the
built tree puts nearest the mean clock arrival (``-reference_pin``), and
the clocks as propagated. The source files of each mode are given below.

========== ========= =============================== ================================
level      mode      base                            ECO
========== ========= =============================== ================================
slice      func      ``rob_slice_func.sdc``          as the base
slice      shift     ``rob_slice_shift.sdc``         as the base
top        func      ``rob_func.sdc``                ``rob_func.sdc``, then the ECO's
                                                     port budgets (``eco/rob/ports.sdc``)
top        shift     ``rob_shift.sdc``               as the base
========== ========= =============================== ================================

In every mode of both revisions the written file gives the same worst
setup and hold slack at SS and FF as the layout's own final report, and
read back in a new session it gives the same slack and the same file
again. The input driving cell is named from the SS library, as the
constraints load it. The slice's views and files are byte for byte the
same in both revisions.

3 Clocks
========

The clocks of each mode are given in the specification, section 8.1.
``clk`` carries core_clk, or scan_clk in the shift mode, and ``reg_clk``
carries reg_clk, or scan_reg_clk. The insertion of core_clk is given
below, midway between the early and the late arrival at each pin, with
the OCV derates, from the final clock reports of both levels.

================================ ======= ======= ======= ======= ======= =======
sinks                            SS min  SS max  SS mean FF min  FF max  FF mean
================================ ======= ======= ======= ======= ======= =======
top registers (1,580)            573.6   606.9   592.0   318.8   350.7   335.0
slice clock pins (8)             361.0   370.5           206.5   208.9
slice registers behind the pin   213.3   235.1   223.2   114.1   130.0   122.2
================================ ======= ======= ======= ======= ======= =======

The figures are in ps, for release 1.3.1 at 909 ps (run 69). The clock stage's
plan is 580 to 640 ps for the top's registers and 355 to 385 ps for the
slice pins, with the slice's mean at most 235 ps (floorplan document,
section 3.8). The project's flat clock check, which links both routed
levels and removes the derates, gives the latest arrivals below.

=========== ====== ============================== ================ ===========
clock       corner sinks                          range (ps)       skew (ps)
=========== ====== ============================== ================ ===========
core_clk    SS     21,028 register and macro pins 570.7 to 619.6   48.9
core_clk    FF     21,028 register and macro pins 319.5 to 356.6   37.1
reg_clk     SS     55 registers                   91.7 to 95.8     4.0
reg_clk     FF     55 registers                   54.9 to 58.2     3.3
=========== ====== ============================== ================ ===========

The insertion at the ``clk`` port is therefore 570.7 to 619.6 ps at SS
and 319.5 to 356.6 ps at FF, within the block's 640 ps, and these are
the ranges to balance rename and the execution cluster against at the
1.10 GHz grade. Release 1.2 (952 ps, run 59) gave 566.7 to 614.6 ps at
SS and 313.1 to 346.9 ps at FF. The top's registers sit 12 ps behind
the slices' registers, so that their routed mean stays inside the
plan. The ECO changed none of the 156 clock tree cells and moved no
flop. Its flat figures are the same as the base's, and its top
registers have a mean of 592.2 ps at SS. The figures are those of the
slice of run 66 and of the top of run 69.

4 Resets
========

``rst_n`` and ``reg_rst_n`` are asynchronous, low active and synchronized
inside. Each must be held low with the clocks running for the minimum
length given below (specification, section 8.2).

============= =================== =====================
reset         minimum low time    domain
============= =================== =====================
``rst_n``     32 core_clk cycles  core, every slice
``reg_rst_n`` 8 reg_clk cycles    register port
============= =================== =====================

No port accepts a transfer while the logic behind it is in reset, and
``alloc_ready`` rises only once every slice has left reset. Both
revisions pass the four-state reset check at these lengths.

5 Scan
======

The block has 20 chains, each from ``scan_in[i]`` to ``scan_out[i]``,
shifted while ``scan_en`` is high. Chains 0 to 18 shift on ``clk`` and
chain 19 on ``reg_clk``, both at 10 ns in the shift mode. The chains
are given below with their lengths from ``chains.txt``, which are the
same in both revisions.

============== ========================== =========== =============
chains         registers of               clock port  length
============== ========================== =========== =============
2s             ``u_slice_s``, s = 0 to 7  ``clk``     1,213
2s + 1         ``u_slice_s``, s = 0 to 7  ``clk``     1,214
16             the top                    ``clk``     526
17             the top                    ``clk``     527
18             the top                    ``clk``     527
19             the top (register port)    ``reg_clk`` 55
============== ========================== =========== =============

The chains hold 21,051 registers. ASAP7 scan flops have a QN output
only, so a chain may invert its data. The scan shift check passes
through every chain of both revisions.

6 Power
=======

The block has one supply, ``VDD``, and one ground, ``VSS``. The top's
supply pins are its M9 straps, fed at the feed points of the floorplan
document, section 3.5. Each slice has its supply pins on M6, joined to
the top's mesh through M7. The power at the testbench's workload and
the static drop at the typical corner (0.7 V) of the releases are
given below, from run 69 (release 1.3.1 at 909 ps, commits 31edef1
and 3b9e104), runs 66 and 68 (release 1.3, commit a27c9a2), run 59
(release 1.2, commit 1233317), run 55 (release 1.1, commit c654376) and
run 50 (release 1.0, commit 240d4d2). Every figure
that includes the register files rests on their typical-only model and
is an estimate.

===================== =========== ========= ========= ========= ========= ============= ============= =============
level                 power 1.3.1 power 1.3 power 1.2 power 1.1 power 1.0 drop 1.3.1    drop 1.3      drop 1.2
                      (mW)        (mW)      (mW)      (mW)      (mW)      VDD, VSS      VDD, VSS      VDD, VSS
===================== =========== ========= ========= ========= ========= ============= ============= =============
``rob_slice``         22.61       22.61     22.00     22.05     24.81     0.95%, 0.96%  0.95%, 0.96%  0.93%, 0.93%
``rob`` (whole block) 193.51      192.20    187.29    189.15    211.92    1.81%, 1.40%  1.80%, 1.40%  1.76%, 1.37%
===================== =========== ========= ========= ========= ========= ============= ============= =============

The ECO revision of release 1.3.1 draws 193.73 mW (release 1.3: 192.43 mW),
because its commit nets to the west edge are longer. The drop of
release 1.1 is that of release 1.2, and release 1.0 dropped 1.98% and
1.54% at the top. Of the slice's 22.00 mW in release 1.2,
5.4 mW is its two register files and 12.0 mW the 6 mW a macro that
sign-off adds for each of them. The top's own cells take 11.3 mW in
release 1.2, 11.30 mW in release 1.3, whose route stage gives slack
back for power, and 12.60 mW in release 1.3.1, whose wires go round the
spare tracks at the inner corner.
Release 1.1 reads the fault register file only for a group of kind 10
(specification section 11.1), and release 1.2 has fewer and slower
cells after the LVT-first repair (run 57). The static IR-drop limit of
3% a rail is shared as 1% in the slice and 2% in the top (floorplan
document, section 3.5).

The top's 2% holds only with the supply ideal at the feed points, so
the parent grid must provide the following.

* It lands on the block's M9 straps from the layer above (through V9)
  at the 90 feed points of the floorplan document, section 3.5, 45 a
  rail, each a 16 um landing that covers three straps of its rail.
  Fewer points, or points moved off the positions' columns, void the
  figures above.
* It carries 276 mA a rail at the workload of release 1.3.1 (193.51 mW
  at 0.7 V), 275 mA in release 1.3, 268 mA in release 1.2 and 303 mA in
  release 1.0. In
  release 1.2 each slice position draws 31.4 mA through its five
  points of a rail (6.3 mA a point on average), and the top logic's
  position 16.1 mA (3.2 mA a point). These shares follow from the
  loads, not from the solver, which reports a largest branch current of
  11.2 mA on VDD and 8.7 mA on VSS inside the block.
* Its own drop to the feed points is outside the block's 3% and must
  be budgeted at chip level, since the block's two levels use the whole
  3%.

7 Pin plans
===========

The base places its pins as the floorplan document gives in
section 3.4. The ECO revision moves the commit bus alone, as the
interface ECO document gives in section 2. The pins that differ are
given below.

=============================== ================================ =======================================
pins                            base                             ECO
=============================== ================================ =======================================
``commit_mask``,                north edge of the west leg, in   west edge, in the north strip's mouth
``commit_checkpoint``,          the west 48 um, on M5 and M7     (y = 342.86 to 353.74 um), on M4 and M6
``commit_mapping`` (190)
``flush_*`` (81)                north edge of the west leg       as the base
all others                      floorplan document, section 3.4  as the base
=============================== ================================ =======================================

In the ECO revision the commit pins' places on the north edge are left
empty, and the north strip's mouth holds no other pin. Each revision is
held to its own plan by the floorplan check (``make check-floorplan``
on the placed base, ``make check-floorplan-eco`` on the routed ECO
top), and the ECO's check fails on the base's routed top
(``make check-floorplan-eco-bad``).
