==========================================================
Run 69: register port repair and the top laid out again
==========================================================

1 Defect
========

The register port's ``reg_ack`` was computed in every reg_clk cycle
from the ``answered`` flag and the synchronized core reset. ``answered``
stays set through a core reset while the registered request is high,
so that the access is not performed twice, and ``reg_ack`` therefore
rose again for the same access once the reg_clk side saw the core
domain released. With ``reg_req`` held past the release the requester
saw a second acknowledge. With ``reg_req`` lowered and raised again
around the release, the new read was acknowledged in its first cycle
with the old access's data, and the acknowledges then stayed one
access behind.

``reg_ack`` now keeps its own state: it is set by the end of an access,
held while the request is high, and cleared for good by the core reset
(commit f4d0339). ``answered`` is unchanged. ``reg_rdata`` is loaded
only at the end of an access, so it needed no change.

2 Testbench
===========

The testbench gained a register-port monitor that guards every run
(``reg_ack`` rises only while ``reg_req`` is high, once a request and
not in its first two reg_clk edges, and falls while ``reg_req`` is high
only within 4 reg_clk cycles of ``rst_n`` falling), and held
acknowledges across a core reset: a read and a THROTTLE write held 12
reg_clk cycles past the release, and a held read whose handshake ends at
each reg_clk edge from 4 before to 4 after the release, at three phases
of the release in the reg_clk cycle, each followed at once by a THROTTLE
read that must return 0 (``reset_core``), and the same edges with a
reg_clk reset ending the handshake (``reset_both``). The model's read
window no longer accepts a value from before a release for a read raised
within 4 cycles after it.

On the register port of commit fc25c2c the runs fail:

.. code-block:: text

   ERROR bench, cycle 5861: reg_ack rose again for an access whose acknowledge a core reset dropped
   ERROR bench, cycle 6064: reg_ack rose again for an access whose acknowledge a core reset dropped
   ERROR bench, cycle 7333: reg_ack rose while reg_req was low
   ERROR bench, cycle 7339: reg_ack fell while reg_req was high, outside a reset
   ERROR bench, cycle 7520: reg_ack rose again for an access whose acknowledge a core reset dropped

``reset_core`` ended with 13 errors and ``reset_both`` with 2, both
``BENCH FAIL``. The old port passes where the handshake ends up to one
edge after the release, because its second acknowledge came about two
edges after it. On the repaired port the twelve runs pass in the
simulator, the 24 runs at 48 and 96 groups pass, and sign-off's bench
check passes at both levels (16 and 15 items, 31.9 and 32.1 s of RTL
simulation for the twelve). ``reset_core`` grew from 6,900 to 12,125
cycles and ``reset_both`` from 6,774 to 8,807, about 1.9 s in all. Each
new check was also seen to fail on a planted fault.

3 Top layout
============

The synthesized top differs from release 1.3's only in the register
port, but its placement moved, and the top's route stage of commit
f4d0339 left 15 shorts after its two detailed-route calls, all where
the vertical channel meets channel 3-4 at the notch's inner corner:

.. code-block:: text

   [WARNING DRT-9910] 15 violations are left after 15 rounds; this call does not close the route.
   violation type: Short  srcs: net:_02303_ net:_02337_  bbox = (124.8000, 176.6930) - (124.8240, 177.2510) on Layer M5
   violation type: Short  srcs: net:_05293_ net:net10951  bbox = (125.5040, 176.1810) - (125.5360, 176.8750) on Layer M7

The global route had left five gcell edges there one track short each
(release 1.3 had one edge three tracks short), with capacities of 8 and
20 tracks against 11 and 23 used at the two ends of the junction. The
nets are the redirect and address fields of slices 4 and 5 on their way
to the redirect assembly in the top logic, the fault records' broadcast
to both legs and their repair buffers. Every wire between the top
logic and the west leg turns there. The tries are given below, each on
the same placement and clock tree.

============================================== ================= ==========
try                                            global route      markers
============================================== ================= ==========
route stage as in release 1.3                  5 edges, 5 tracks 15
router's mending of the markers left           -                 15
shorted nets rerouted globally and in detail   5 edges, 5 tracks 75
30% spare on M2 to M7 over the junction only   8 edges short     7 (stopped)
(12 x 4 um)
30% spare over the junction, the east end of   within capacity   0
channel 3-4 and the top logic's corner
(22.4 x 6 um)
============================================== ================= ==========

The last is now the route stage's setting (commit 152f58f). The global
route then uses part of the spare share on 547 gcell edges but no edge
beyond its full capacity, and the detailed route closes.

4 Slew at sign-off
==================

CI on commit 31edef1 failed on sign-off's electrical check of the
routed top, on pins that the layout's own extraction had within the
limit:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 127 s
           fail slew/func/SS: 3 pins over; worst rebuffer16574/A 0.3354 ns (at most 0.32), u_slice_5/lsf_record[94] 0.3288 ns (at most 0.3197)

The detours at the corner make some broadcasts longer than the global
routes on which the route stage repaired them. Two fixes were tried on
the same clock tree:

=================================================== ========= ========= ====================
fix                                                 setup     hold      sign-off slew
                                                    (ps, SS)  (ps, FF)
=================================================== ========= ========= ====================
none (commit 31edef1)                               +34.3     +9.7      3 pins, up to 0.3354
15% slew and load margin in the route stage's       +18.0     +9.8      5 pins, up to 0.3995
second repair
repair of slew and load on the extracted routes in  +34.3     +9.7      none
the final stage, 15% margins, changed nets routed
again
=================================================== ========= ========= ====================

The second fix gave other cells: the power recovery that follows the
second repair took down drivers of long nets (``remap25096/A2`` at
0.3995 ns). The third adds one repeater and is now the final stage
(commit e6d62ba). The setup and hold columns are sign-off's slack
check, ``signoff run --only slack,electrical``.

The top's figures from the flow's own reports are given below.

=============================== ============== ================
figure                          release 1.3    release 1.3.1
=============================== ============== ================
setup at SS, final (ps)         +30.0          +29.4
hold at FF, final (ps)          +10.2          +9.9
cell area of the top (um2)      1,838.9        2,026.5
instances but fill              18,823         19,524
router markers                  0              0
ECO changed instances           0 of 18,823    0 of 19,524
=============================== ============== ================

The ECO's goal is now 390 changed instances, 2% of the new base.

5 Whole sign-off
================

``make signoff SIGNOFF_RECORD=--record`` was started from a clean
checkout of commit 31edef1 with an empty build folder, at four threads.
It rebuilt both levels and both ECOs (the top's DEF and netlist, and
the slice's DEF, equal those of the working build of section 3, by
checksums of the files without their comment lines), made the routed
proofs and the project's own checks, and ended the slice's whole runs:

.. code-block:: text

   SIGNOFF OPEN rob_slice (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rob_slice_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The slice's recorded figures equal those of run 66 (power 22.613 mW,
setup +20.4 ps, hold +9.0 ps), and the mutant share is 73.3% of 30 with
the new testbench, control 80%. The top's whole run was stopped once
CI had shown the slew failure of section 4. The top's final stage and
both ECOs were then redone at commit 3b9e104 on a copy of this build,
where only the top's final stage and what follows it changed, and the
whole runs of both top revisions, the routed proofs and the project's
own checks were made there, with the slices' reports of this build:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 505 s
   PASS  power        4 of 4 items passed, 1441 s
   SIGNOFF OPEN rob (not signed off): 27 passed; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN rob_eco (not signed off): 28 passed; open: mutants, levels; not applicable: antenna, rebuilt, faults, record

Sign-off's figures of the top against release 1.3 (run 68) are given
below.

=================================== ================ ================
figure                              release 1.3      release 1.3.1
                                    base / ECO       base / ECO
=================================== ================ ================
block power at the workload (mW)    192.20 / 192.43  193.51 / 193.73
top's own cells (mW)                11.29            12.60
setup at SS (ps)                    +22.7 / +22.7    +34.3 / +34.3
hold at FF / SS (ps)                +10.0 / +26.7    +9.7 / +21.4
static drop VDD / VSS               1.80% / 1.40%    1.81% / 1.40%
clock latency / skew (ps)           582.9 / 22.1     590.8 / 35.4
top's cell area (um2)               1,721.0          1,908.7
cells synthesized                   4,863            4,829
coverage, lines / branches          100% / 99.4%     100% / 99.4%
mutants, all / control              73.3% / 70%      73.3% / 70%
=================================== ================ ================

The worst setup path at sign-off runs from ``lsf_record[167]`` into a
fault-record register of the third record port, and the worst hold at
FF is a scan path in the completion cause registers. The project's own
checks on both revisions all pass: flat setup +30.0 and +31.3 ps, flat
hold at FF +3.9 and +4.0 ps, next-head loop +91.1 ps, flat insertion
619.6 ps at SS with a skew of 48.9 ps, SLVT 17.8% at the top and 9.3%
over all cells, scan shift through all 20 chains, the four-state reset
and the ECO's port budgets at 50%, and each bad input fails. The proofs
of the routed netlists of both levels and both revisions end
EQUIVALENT. The record-gate enables of the ECO keep +98.7, +93.3 and
+78.4 ps at 50%, the worst commit output +74.6 ps and the worst
completion register +152.6 ps.

CI passed on commit 3b9e104 in a fresh clone with an empty home folder,
in 62 minutes at two jobs beside the two whole runs of the top, after
failing on commit 31edef1 on the slew of section 4.

6 Tool rows tried again
=======================

Both pending rows of the sign-off command (version 1.6d) hold on the
base of section 3:

* The top's ECO configuration with a constraint file that sets no
  budget in place of the ECO's port constraints passed its ``sdc``
  check (21 of 21 items), with ``set_input_delay 0.3636`` (40% of
  909 ps) on ``cmp_valid[0]`` in its timing files, so the locked 40%
  entries still bind ahead of the ECO's 50% (an empty file is refused
  as "empty or is not a file").
* With its frozen start set to the base's routed database, the
  ``frozen`` check stopped at once: ``incompatible database schema
  revision 0.139 > 0.129``.

7 Not done
==========

No single clean ``make signoff`` of commit 3b9e104 was run: the slices'
whole runs and every layout come from the clean build of commit
31edef1, and the top's final stage onward was redone on a copy of it.
The release runs of release 1.3.1 were started on these builds after
the whole runs and stopped unfinished (the slices' had passed every
check up to gate simulation), so none was made.
The record-gate and commit figures of the ECO at 50% come from a
timing script of this run (the routed netlist and parasitics of each
revision, the base's and the ECO's constraints, SS alone), which is not
part of the project. The script of run 68 was not kept, so the two runs'
figures are not compared.
