# ROB-G96 packed-group reorder buffer

The reorder buffer of one server core, in ASAP7 at 1.05 GHz (952 ps) at
the SS corner. It holds up to 120 groups of up to eight micro-ops in
program order. Rename allocates one group per cycle over a 512-bit port,
twelve 18-bit completion ports mark micro-ops done, three 64-bit ports
bring the load-store pipes' fault records, and the retire unit commits
one group per cycle on a 190-bit port or splits it at its oldest
stopping micro-op and sends an 80-bit redirect. A register port on its
own 200 MHz clock sets a retire throttle and reads status.

The block is built as eight identical hardened slot slices (`rob_slice`,
one per slot position, each with two 128x64 register-file macros) under
a top (`rob`) laid out as an L around the load-store unit's tag arrays.

<img src="doc/images/rob.png" alt="Routed top" width="300"> <img src="doc/images/rob_slice.png" alt="Routed slice" width="300">

## Status

**Release 1.1 is not signed off.** Release 1.1 is the design of commit
c654376 (RTL, constraints, flow and ECO scripts), rebuilt at both levels
of both revisions from a clean checkout by `make signoff` (run 55) and
judged by `signoff run --release` on the four configurations (run 56).
It recovers power at the same 1.05 GHz: 22.05 mW a slice (goal 22.8)
and 189.15 mW for the block (goal 195.0), against 24.81 and 211.92 mW
in release 1.0, because the slice now reads its fault register file
only for a group of kind 10 and loads a window entry's fault address
only when it is used (specification section 11.1, run 52). Every other
target stays within its limit at both levels and in both revisions.
The mutant check stays open at both levels, and at the top its control
share (55% of 20, limit 70%) now fails as well, because the new logic
exposed a case that the locked testbench never makes (open items). The
tops' levels check waits for the slice. Every open item stands in
[signoff/pending](signoff/pending) with its figure.

Release 1.0 remains the design of commit 240d4d2 (runs 50 and 51), and
commit c3a9c3f rebuilds it with `make signoff`. Its lock check now
fails, because the lock has since gained the power goals. Releases are
named by commit, since tags do not travel with the repository.

The runs behind the figures are listed in [runs/runs.rst](runs/runs.rst):

- Run 52: power of release 1.0 by kind and by unit, and the two slice
  loads removed ([runs/power](runs/power) holds the same profile of
  release 1.1).
- Run 53: the top's register tree balanced by subtree, which the new
  slice needed.
- Run 54: first whole build of release 1.1, which found the ECO's
  input-chain limit and the slice's SLVT share (30.9%), both fixed.
- Run 55: `make signoff SIGNOFF_RECORD=--record` from a clean checkout
  of commit c654376, with an empty build folder.
- Run 56: `signoff run --release` of the four configurations on the
  build of run 55, from commits 7809f55 to ee694bf, which differ
  from c654376 in records, documents, the pending list and the ECO goal's instance count.

Verdict lines are in [runs/signoff](runs/signoff) (whole runs) and
[runs/release](runs/release) (release runs), recorded figures in
[runs/signoff.csv](runs/signoff.csv), power profiles in
[runs/power](runs/power), and excerpts of the ECO's changed-instance
reports in [runs/eco](runs/eco). SS is 0.63 V and 100 C, with 5% OCV.
The register file has a typical-only model, so every figure that rests
on it (macro timing, power, IR drop) is an estimate.

The targets of both releases are given below side by side: release 1.0
from run 50 (commit 240d4d2) and release 1.1 from run 55 (commit
c654376). Flat figures come from the project's own checks on the
routed netlists of both levels. The slice's two revisions have the
same layout and the same figures.

| target | limit | level | release 1.0 (run 50) | release 1.1 (run 55) |
|---|---|---|---|---|
| power at the workload | goal of 1.1: slice <= 22.8 mW, block <= 195.0 mW | slice | 24.81 mW | **22.05 mW** |
| | | top, base | 211.92 mW | **189.15 mW** |
| | | top, ECO | 212.14 mW | **189.37 mW** |
| setup slack at SS | >= 0 | slice | +28.8 ps | +28.5 ps |
| | | top, base / ECO | +26.3 / +12.5 ps | +28.8 / +13.4 ps |
| | | flat, base / ECO | +20.4 / +4.3 ps | +15.4 / +4.4 ps |
| | | next-head loop, flat | +60.3 ps | +119.3 ps |
| hold slack at SS and FF | >= 0 | slice | +9.8 ps | +9.1 ps |
| | | top, base / ECO | +8.9 / +8.9 ps | +9.7 / +9.7 ps |
| | | flat at FF | +9.0 ps | +9.9 ps |
| clock insertion | flat <= 640 ps | slice, mean | 242.1 ps | 235.9 ps |
| | | top, mean, base / ECO | 587.3 / 587.4 ps | 574.3 / 574.6 ps |
| | | flat | 624.3 ps | 606.8 ps |
| clock skew | slice <= 50 ps, flat <= 120 ps | slice | 22.5 ps | 20.9 ps |
| | | top, base / ECO | 43.0 / 42.6 ps | 32.6 / 32.6 ps |
| | | flat, base / ECO | 52.0 / 51.8 ps | 41.8 / 41.8 ps |
| groups retired per 1,000 cycles | >= 1000 | both levels | 1000 | 1000 |
| completion to commit | <= 6 cycles | both levels | 5 | 5 |
| fault to redirect | <= 5 cycles | both levels | 5 | 5 |
| completion and commit budgets | 40% base, 50% ECO | top | 40%, 50% (own check `port_budget`) | 40%, 50% (own check `port_budget`) |
| SLVT share of cells | <= 28% | slice | 17.4% | 27.9% |
| | | top, base / ECO | 24.8% / 24.8% | 25.0% / 25.0% |
| | | all cells | 18.1% | 27.7% |
| utilization at RTL freeze | 62% | slice | 62.1% synthesized, 74.6% routed | 62.3% synthesized, 74.9% routed (freeze reopened) |
| die area of the slice | <= 5,375 um2 | slice | 5,374.8 um2 | 5,374.8 um2 |
| channels between slices | <= 12 um | top | 12.0 and 11.88 um | 12.0 and 11.88 um |
| static IR drop, VDD / VSS | slice 1%, top 2% | slice | 0.93% / 0.93% | 0.93% / 0.93% |
| | | top, base / ECO | 1.98% / 1.54%, the same | 1.76% / 1.37%, 1.76% / 1.37% |
| router and DRC markers | 0 | both levels, both revisions | 0, 0 | 0, 0 |
| coverage of lines and branches | >= 90% | slice / top | 100%, 100% / 100%, 99.4% | 100%, 100% / 100%, 99.4% |
| mutants caught | 85% of 30, 70% of 20 in control | slice | **73.3% (open)**, 85% | **73.3% (open)**, 80% |
| | | top | **80.0% (open)**, 70% | **73.3% (open)**, **55% (fails)** |
| gate simulation | passes | both levels | 24 of 24 | 24 of 24 |
| cells synthesized | planned 18,500 a slice, 4,800 top | slice / top | 18,475 / 4,837 | 18,480 / 4,837 |
| instances changed by the ECO | <= 2% of the base's instances but fill | top | 5 of 21,676 (budget 433) | 6 of 20,708 (budget 414) |
| | | slice | 0 of 23,700 | 0 of 23,681 |
| netlists equal to the RTL | proved | both levels, both revisions | proved | proved |

The verdicts of the whole runs (run 55) and the release runs (run 56)
of release 1.1 are given below.

| configuration | whole run, run 55 | release run, run 56 |
|---|---|---|
| `rob_slice` | OPEN: 27 passed, mutants open | FAIL: 28 passed, mutants failed |
| `rob` | FAIL: 27 passed, mutants failed (control), levels open | FAIL: 28 passed, mutants and levels failed |
| `rob_slice_eco` | OPEN: 28 passed, mutants open | FAIL: 29 passed, mutants failed |
| `rob_eco` | FAIL: 28 passed, mutants failed (control), levels open | FAIL: 29 passed, mutants and levels failed |

The late change moves the commit bus into the north strip's mouth on
the west edge and tightens the completion and commit budgets to 50%
([doc/eco.rst](doc/eco.rst)). On the base of release 1.1 the ECO
resizes six completion input cells of the top (6 of 20,708 instances),
moves 190 pins, reroutes 202 nets and leaves every clock-tree cell and
flop where it was; the slice is unchanged.

## Building

The project needs the installed `signoff` command (the sign-off), the
tools listed in [tools/README.rst](tools/README.rst) (synthesis, layout,
simulation and equivalence), OpenROAD, Yosys, Verilator, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The build
folder `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: design, bench, coverage and mutant sign-off checks, the testbench in the simulator, synthesis, equivalence, early sign-off, both levels through detailed routing with their layout and timing sign-off groups and routed proofs, the floorplan check, and the project's own checks on the routed netlists and on their bad inputs |
| `make signoff` | rebuilds both levels of both revisions to GDS, runs the whole sign-off of each (slices before their tops), the routed proofs, the project's own checks on both revisions, the pictures, the report excerpts and the power profiles of both base levels (runs/power) |
| `make release` | after `make signoff`, `signoff run --release` on the four configurations (slices first) and their verdict lines in runs/release |
| `make eco` | the interface ECO of both levels from the routed base, with its changed-instance reports |
| `make synth` | synthesis of the slice and the top |
| `make place` | floorplan and placement of both levels |
| `make bench` | the twelve testbench runs in the simulator |
| `make compare`, `make compare-fail` | the current top against the top of an earlier commit (`COMPARE_REF`, release 1.0 by default) on the same random stimulus at 120, 96 and 48 groups, every port and fault register compared in every cycle, and the comparison failing on a planted fault |
| `make checks`, `make checks-fail` | the project's own checks (four-state reset, SLVT share, flat timing, flat clock, scan shift) and their failures on bad inputs |
| `make checks-eco` | the same own checks on the routed ECO revision of both levels |
| `make check-floorplan-eco`, `make check-floorplan-eco-bad` | the ECO top held to its own pin plan, and the base's top failing it |
| `make handoff` | the hand-off views of both revisions at both levels, in `build/handoff` ([doc/integration.rst](doc/integration.rst)) |

## Documents

| document | content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: units, ports, pipeline, slice, top, register port, clocks, resets, memories, sizing |
| [doc/interface.rst](doc/interface.rst) | what is seen at the ports and registers |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, pins, channels, clock trees, power grid |
| [doc/integration.rst](doc/integration.rst) | hand-off views, clocks, resets, scan, power and pin plans of both revisions |
| [doc/design_review.rst](doc/design_review.rst) | review findings and what covers them |
| [doc/verification.rst](doc/verification.rst) | test plan |
| [runs/runs.rst](runs/runs.rst) | table of runs and their records |

## Open items

- Mutants at the slice: 73.3% of 30 (limit 85%), control 80% of 20
  (passes), with the testbench of release 1.0, which is locked for
  release 1.1. The eight survivors are those of release 1.0, and
  doc/verification.rst section 6 argues that they change nothing at the
  ports for any input that the specification allows. Each argument is
  tried at its window's edge by the flush and collide runs, which pass
  with the mutants; no proof was run (run 44).
- Mutants at the top: 73.3% of 30 (limit 85%) and control 55% of 20
  (limit 70%, failing). The new logic changed the draw. Of the eight
  survivors of the whole draw, five are argued as above, two only add
  reads or loads, and one sits in a per-index decoder of one slice that
  only the full product of slot, index and port would reach. Of the
  nine control survivors, five are argued as above and one only adds
  reads. Three drop the read of a load-store record that is already in
  the fault macro when its group enters the window (slices 3, 5 and 6):
  the locked testbench never makes that case in those slots, so they
  are a testbench gap (verification section 7). The review of the power
  change made that case in its own comparison runs and found no
  difference at any port (design review, row P2). The same holds for
  the ECO configurations, whose RTL and testbench are the base's.
- The top's levels check, at both revisions, waits for the slice to
  pass a whole run.
- Sign-off limit (pending row `eco_port_entries`): sign-off binds the
  locked 40% port entries of the completion and commit ports ahead of
  the ECO configuration's 50% entries, so its `sdc` check passes on the
  base's constraints (runs 47, 50 and 55). The project's check
  `port_budget` holds the ECO revision's constraints to 50% in its
  place.
- Sign-off limit (pending row `eco_frozen_start`): sign-off's layout
  tool cannot read the project's routed databases (schema revision
  0.139 against 0.129, tried again with sign-off 1.6d on the base of
  release 1.1), so the ECO's frozen tables start from the base's DEF
  (top) or routed netlist (slice, whose DEF equals the base's). The
  slice's unchanged placement and wires are shown by the ECO's
  changed-instance report.
- The top's registers have a routed mean insertion of 574.3 ps, under
  the plan's 580 to 640 ps (the clock stage's estimate was 592.9 ps).
  The flat insertion of 606.8 ps meets the limit of 640 ps.
- The slice's SLVT share is 27.9% (limit 28%): the swap back to LVT
  stops at a setup floor of 15 ps (run 54).
- The feed points of the core's grid stand 25.6 um apart, closer than
  the earlier 43.2 um grid (run 46). Integration notes section 6 gives
  what the parent grid must provide.
- CI (`make ci`) passed in a fresh clone with an empty HOME on commit
  e774e6a in 85 minutes, one job at a time beside runs 55 and 56; with
  three jobs on an idle machine it took 31 minutes for release 1.0 (aim
  30 minutes).
- Weaknesses: the drain queue's flush kill, its retire rule and the
  pointers' last-group term are redundant at the ports; the testbench
  changes inputs after the rising edge only, and never has a record in
  the fault macro when its group enters the window; the power goals
  rest on the register file's typical-only model and on a workload
  without faults, whose idle completion fields toggle at random.
