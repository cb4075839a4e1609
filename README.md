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

**Release 1.2 is not signed off.** Release 1.2 is the design of commit
1233317 (RTL, constraints, flow and ECO scripts, testbench), rebuilt at
both levels of both revisions from a clean checkout by `make signoff`
(run 59) and judged by `signoff run --release` on the four
configurations (run 60). It keeps the RTL of release 1.1, and with it
the power (22.00 mW a slice and 187.29 mW for the block, against goals
of 22.8 and 195.0 mW), and restores the margins that release 1.1 gave
away:

- The testbench now makes a load-store record that is already in the
  fault macro when its group enters the window, on every index of every
  slot, from each record port, written 1 to 4 edges before the entering
  edge (flush run, verification section 7). The three control
  survivors of the fault read are caught, and the top's control share
  is back at 70% (release 1.1: 55%, failing).
- Every setup repair of the layout runs first with SLVT cells barred.
  The slice's SLVT share is 10.7% (release 1.1 27.9%, limit 28%),
  the top's 3.0% (run 57).
- The top's registers are aimed 12 ps behind the slices' registers, so
  their routed mean insertion is 590.3 ps, inside the plan's 580 to
  640 ps (release 1.1 574.3 ps, run 57). The integration notes give the
  ranges at SS and FF that the core balances against.
- `make compare` rebuilds the comparison of the current top with the
  top of an earlier release at every port and fault register (run 58,
  40.5 million cycles against each of releases 1.0 and 1.1, no
  difference), and `make formal` checks the surviving mutants at the
  slice's ports (run 61).

The mutant check stays open at both levels: 73.3% of 30 where 85% is
asked, with every remaining survivor listed below with what it rests
on. The tops' levels check waits for the slice. Every open item stands
in [signoff/pending](signoff/pending) with its figure.

Release 1.1 remains the design of commit c654376 (runs 55 and 56), and
commit ac5d342 rebuilds it with `make signoff`. Its whole runs of run 55
ended FAIL at the tops on the control share, and a rebuild of ac5d342
ends OPEN at all four configurations, because its pending list also
holds the tops' control rows. Release 1.0 is the
design of commit 240d4d2 (runs 50 and 51), and commit c3a9c3f rebuilds
it; its lock check now fails, because the lock has since gained the
power goals. Releases are named by commit, since tags do not travel
with the repository.

The runs behind the figures are listed in [runs/runs.rst](runs/runs.rst):

- Run 57: the SLVT share traced to setup repair and the top's insertion
  to the clock stage's aim, both fixed in the layout.
- Run 58: `make compare` against releases 1.0 and 1.1.
- Run 59: `make signoff SIGNOFF_RECORD=--record` from a clean checkout
  of commit 1233317, with an empty build folder.
- Run 60: `signoff run --release` of the four configurations on the
  build of run 59, from commits 8083fd4 (slice), da68bf3 (slice ECO), 819a2b4 (top) and 3deeeed (top ECO), which differ from
  1233317 in records, documents, the pending list, the formal checks
  and the window-entry phase's second lap below 96 groups (no change at
  120 groups).
- Run 61: `make formal`, the surviving mutants against the slice at its
  ports.

Verdict lines are in [runs/signoff](runs/signoff) (whole runs) and
[runs/release](runs/release) (release runs), recorded figures in
[runs/signoff.csv](runs/signoff.csv), power profiles in
[runs/power](runs/power), and excerpts of the ECO's changed-instance
reports in [runs/eco](runs/eco). SS is 0.63 V and 100 C, with 5% OCV.
The register file has a typical-only model, so every figure that rests
on it (macro timing, power, IR drop) is an estimate.

The targets of releases 1.1 and 1.2 are given below side by side,
release 1.1 from run 55 (commit c654376) and release 1.2 from run 59
(commit 1233317), with the power of release 1.0 from run 50 (commit
240d4d2). Flat figures come from the project's own checks on the routed
netlists of both levels. The slice's two revisions have the same layout
and the same figures.

| target | limit | level | release 1.1 (run 55) | release 1.2 (run 59) |
|---|---|---|---|---|
| power at the workload | slice <= 22.8 mW, block <= 195.0 mW (release 1.0: 24.81 and 211.92 mW, run 50) | slice | 22.05 mW | **22.00 mW** |
| | | top, base | 189.15 mW | **187.29 mW** |
| | | top, ECO | 189.37 mW | **187.51 mW** |
| setup slack at SS | >= 0 | slice | +28.5 ps | +27.9 ps |
| | | top, base / ECO | +28.8 / +13.4 ps | +49.4 / +8.6 ps |
| | | flat, base / ECO | +15.4 / +4.4 ps | +52.8 / +17.9 ps |
| | | next-head loop, flat | +119.3 ps | +131.9 ps |
| hold slack at SS and FF | >= 0 | slice | +9.1 ps | +7.6 ps |
| | | top, base / ECO | +9.7 / +9.7 ps | +9.8 / +9.8 ps |
| | | flat at FF, base / ECO | +9.9 ps / - | +7.5 / +4.8 ps |
| clock insertion | flat <= 640 ps; plan: top registers 580 to 640 ps | slice, mean | 235.9 ps | 217.3 ps |
| | | top, mean, base / ECO | 574.3 / 574.6 ps | 590.3 / 590.4 ps |
| | | flat | 606.8 ps | 614.6 ps |
| clock skew | slice <= 50 ps, flat <= 120 ps | slice | 20.9 ps | 25.4 ps |
| | | top, base / ECO | 32.6 / 32.6 ps | 31.6 / 31.6 ps |
| | | flat, base / ECO | 41.8 / 41.8 ps | 47.9 / 47.9 ps |
| groups retired per 1,000 cycles | >= 1000 | both levels | 1000 | 1000 |
| completion to commit | <= 6 cycles | both levels | 5 | 5 |
| fault to redirect | <= 5 cycles | both levels | 5 | 5 |
| completion and commit budgets | 40% base, 50% ECO | top | 40%, 50% (own check `port_budget`) | 40%, 50% (own check `port_budget`) |
| SLVT share of cells | <= 28% | slice | 27.9% | 10.7% |
| | | top, base / ECO | 25.0% / 25.0% | 3.0% / 3.1% |
| | | all cells | 27.7% | 10.1% |
| utilization at RTL freeze | 62% | slice | 62.3% synthesized, 74.9% routed | 62.3% synthesized, 76.0% routed |
| die area of the slice | <= 5,375 um2 | slice | 5,374.8 um2 | 5,374.8 um2 |
| channels between slices | <= 12 um | top | 12.0 and 11.88 um | 12.0 and 11.88 um |
| static IR drop, VDD / VSS | slice 1%, top 2% | slice | 0.93% / 0.93% | 0.93% / 0.93% |
| | | top, base / ECO | 1.76% / 1.37%, 1.76% / 1.37% | 1.76% / 1.37%, 1.76% / 1.37% |
| router and DRC markers | 0 | both levels, both revisions | 0, 0 | 0, 0 |
| coverage of lines and branches | >= 90% | slice / top | 100%, 100% / 100%, 99.4% | 100%, 100% / 100%, 99.4% |
| mutants caught | 85% of 30, 70% of 20 in control | slice | **73.3% (open)**, 80% | **73.3% (open)**, 80% |
| | | top | **73.3% (open)**, **55% (fails)** | **73.3% (open)**, 70% |
| gate simulation | passes | both levels | 24 of 24 | 24 of 24 |
| cells synthesized | planned 18,500 a slice, 4,800 top | slice / top | 18,480 / 4,837 | 18,480 / 4,837 |
| instances changed by the ECO | <= 2% of the base's instances but fill | top | 6 of 20,708 (budget 414) | 6 of 19,332 (budget 386) |
| | | slice | 0 of 23,681 | 0 of 24,118 (budget 482) |
| netlists equal to the RTL | proved | both levels, both revisions | proved | proved |

The verdicts of the whole runs (run 59) and the release runs (run 60)
of release 1.2 are given below.

| configuration | whole run, run 59 | release run, run 60 |
|---|---|---|
| `rob_slice` | OPEN: 27 passed, mutants open | FAIL: 28 passed, mutants failed |
| `rob` | FAIL: 27 passed, mutants failed (the stale control row), levels open | FAIL: 28 passed, mutants and levels failed |
| `rob_slice_eco` | OPEN: 28 passed, mutants open | FAIL: 29 passed, mutants failed |
| `rob_eco` | FAIL: 28 passed, mutants failed (the stale control row), levels open | FAIL: 29 passed, mutants and levels failed |

The whole runs of the tops fail on one item of the mutant check alone.
The pending row of the control share, which the window-entry phase
closes, was still in commit 1233317, and sign-off fails a row with
nothing left under it. It was removed in commit bc3d612. A release run
may leave nothing open, so every release run fails on the whole draw's
share, and the tops also on levels.

The mutants that survive in release 1.2 and what each rests on are
given below (whole runs of run 59, top and slice).

| survivor | level | rests on |
|---|---|---|
| drain queue's flush kill of an entry and flush test of a landing record (six at the slice, three at the top) | slice, top | argument (verification section 6); formal check at the slice's ports with no difference within 15 cycles, short of the flush window (run 61) |
| retire rule of a record landing in its group's clear (two) | slice | argument; formal check, no difference within 15 cycles (run 61) |
| cause after a dropped record (four at the top, one at the slice) | slice, top | argument; formal check, no difference within 15 cycles, with no drop shown to be reached (run 61) |
| slot valid stuck at 1 in one slice | top | argument (the other seven slices); formal check, no difference within 15 cycles (run 61) |
| window's flush clear in one slice | top | argument (the other seven slices); differs at the slice's ports (formal counterexample, run 61) |
| window output gate's enable stuck at 1, lost reset of `out_live` | slice | argument (read only after a retire that loads them); differ at the slice's ports (run 61); every run passes with them in every slice |
| read enable for every group, read enable's head-move term | slice, top | only adds reads; formal check, no difference within 15 and 17 cycles (run 61); `make compare` never sees a head move other than one step |
| pointers' last-group term | top | argument only; not checked formally |
| an address gate's scan enable | top | only adds loads of an address that is not read |
| execution-fault cause decoder of one index and port in slice 4 | top | not reached: the full product of slot, index and port needs about 25 s more than the bench's 40 s (verification section 7) |

The late change moves the commit bus into the north strip's mouth on
the west edge and tightens the completion and commit budgets to 50%
([doc/eco.rst](doc/eco.rst)). On the base of release 1.2 the ECO
resizes six completion input cells of the top (6 of 19,332 instances),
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
| `make formal`, `make formal-NAME` | the surviving mutants of tests/cases/mutants checked against the slice at its ports under the specification's input rules, all jobs or one, with the group count reduced to 8 (run 61) |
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

- Mutants: 73.3% of 30 at both levels and both revisions (limit 85%),
  with the control shares passing (80% at the slice, 70% at the top).
  The survivors and what each rests on are given in the table above.
  Three well-founded attempts have not closed the share: the arguments
  of verification section 6 (runs 44 and 55), the testbench's new
  window-entry phase, which catches every survivor that the ports can
  show (runs 59 and 60), and the formal checks of run 61, whose bounds
  stop short of the flush window and whose unbounded attempts are
  undecided. The per-index decoder of slice 4 would need a longer bench
  than sign-off allows.
- The tops' levels check, at both revisions, waits for the slice to
  pass a whole run.
- The whole runs of the tops in run 59 fail on the pending row of the
  control share, which had nothing left under it at commit 1233317 and
  was removed in commit bc3d612. The tops' release runs of run 60 ran
  from commits without it.
- Sign-off limit (pending row `eco_port_entries`): sign-off binds the
  locked 40% port entries of the completion and commit ports ahead of
  the ECO configuration's 50% entries, so its `sdc` check passes on the
  base's constraints (runs 47, 50 and 55; not tried again in this
  release). The project's check
  `port_budget` holds the ECO revision's constraints to 50% in its
  place.
- Sign-off limit (pending row `eco_frozen_start`): sign-off's layout
  tool cannot read the project's routed databases (schema revision
  0.139 against 0.129), so the ECO's frozen tables start from the base's
  DEF (top) or routed netlist (slice, whose DEF equals the base's). The
  slice's unchanged placement and wires are shown by the ECO's
  changed-instance report.
- The slice clock pins are reached at 359.0 to 369.8 ps, just under the
  plan's 370 to 390 ps, because the slice's registers sit up to 229.8
  ps behind the pin and the flat insertion must stay within 640 ps with
  its margins (run 57). The top's registers and the flat figures meet
  their plans.
- The flat hold at FF is +7.5 at the base and +4.8 in the ECO
  revision (release 1.1: +9.9 ps at the base), lower because the top's
  registers now sit 12 ps later against the slices.
- The feed points of the core's grid stand 25.6 um apart (run 46).
  Integration notes section 6 gives what the parent grid must provide.
- CI (`make ci`) passed in a fresh clone with an empty HOME on commit
  bc3d612 in 48 minutes, two jobs at a time beside the sign-off runs.
  On commit 1233317 it had failed on the stale control row. The
  commits after bc3d612 change records, documents and the pending
  rows' text only.
- Weaknesses: the drain queue's flush kill, its retire rule and the
  pointers' last-group term are redundant at the ports; the testbench
  changes inputs after the rising edge only; the bench's twelve runs
  take about 30 s of the 40 s that sign-off allows, which leaves little
  room for more cases; the power goals rest on the register file's
  typical-only model and on a workload without faults, whose idle
  completion fields toggle at random.
