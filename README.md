# ROB-G96 packed-group reorder buffer

The reorder buffer of one server core, in ASAP7 at 1.10 GHz (909 ps) at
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

**Release 1.3.1 is not signed off.** Release 1.3.1 is release 1.3 with
the register port repaired and its top laid out again, the design of
commit 3b9e104. After a core reset had dropped `reg_ack`, the port raised
it again for the access already acknowledged, and a request raised just
after the release could take that acknowledge with the old data
(interface document, sections 6.1 and 6.3). `reg_ack` now keeps its own
state and never rises again for an access whose acknowledge a reset
dropped (commit f4d0339). The testbench's register-port monitor and its
held-acknowledge cases fail on the old port and pass on the new one
(run 69). The slice is unchanged. The top's global route keeps 30% of
the tracks spare where the vertical channel meets channel 3-4 at the
notch's inner corner, and its final stage repairs slew and load on the
extracted routes (run 69).

`make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit
bc0088a, whose design, scripts, tests and sign-off configurations equal
those of commit 3b9e104, with an empty build folder, rebuilt both
levels and both revisions to GDS with the same files as run 69, and
each release run (`make release-NAME`) followed on that build as soon
as its configuration's whole run had ended (run 70). Every whole run ends
OPEN and every release run fails, on the mutant share and, at the tops,
on the levels check that waits for the slice. The routed proofs and the
project's own checks pass on both revisions. The figures of release
1.3.1 below come from run 70, whose recorded figures equal run 69's.

The top's figures against release 1.3 (runs 68 and 70) are given below.
The longer wires round the inner corner take the top's own cells from
11.29 to 12.60 mW, and the block stays under its 195.0 mW goal.

- Block power 193.51 mW at the base and 193.73 mW at the ECO revision
  (release 1.3: 192.20 and 192.43 mW).
- Sign-off setup +34.3 ps (+22.7 ps) and hold +9.7 ps at FF (+10.0 ps),
  both revisions; flat setup +30.0 ps and flat hold at FF +3.9 ps
  (+29.9 and +10.2 ps); next-head loop +91.1 ps (+87.0 ps).
- The top's SLVT share is 17.8% (11.9%), all cells 9.3% (8.9%).
- The ECO changes no instance of 19,524 (budget 390), no clock tree cell
  and no flop, and the record-gate enables keep +78.4 to +98.7 ps at
  the late change's 50% (`make eco-timing`).

The mutant share stays at 73.3% of 30 at both levels, with the
survivors of release 1.3: release 1.3.1 adds only the register port's
cases to the testbench.

The releases are given below, each named by the commit of its design,
since tags do not travel with the repository. No release is signed
off: the mutant share has kept every whole run of each from SIGNOFF
PASS.

| release | core clock | design | clean build and sign-off | runs |
|---|---|---|---|---|
| 1.3.1 | 909 ps | 3b9e104 | bc0088a | 69, 70 |
| 1.3 | 909 ps | a27c9a2 | slice a81e8c0, top layouts 44d251d | 62 to 68 |
| 1.2 | 952 ps | 1233317 | 46fa440 | 59, 60 |
| 1.1 | 952 ps | c654376 | ac5d342 | 55, 56 |
| 1.0 | 952 ps | 240d4d2 | c3a9c3f | 50, 51 |

Releases 1.0 to 1.2 now fail the lock check, whose limits give the core
clock 909 ps, and release 1.0 also on the power goals that the lock has
gained since. Release 1.3 keeps the RTL, floorplan, outlines, clocks,
modes, port names, port budgets and power goals of release 1.2. Its
top's route stage gives setup slack beyond its margin back for power,
because the ECO revision of the a81e8c0 top drew 195.10 mW against the
block's goal of 195.0 mW (run 68). What changed in
release 1.3 against release 1.2 is the synthesis and layout:

- The slice closes at 909 ps with the layout's repair at high effort
  and 30 ps of useful skew for its late completion inputs, and its
  synthesis and repair price switching power, which keeps it at
  22.61 mW against its goal of 22.8 mW (run 62). The speed-only
  synthesis had spread the completion cause over 5,900 gate inputs and
  taken the slice to 23.0 mW. The power price costs utilization: the
  synthesized slice fills 63.9% of the outline that was fixed at RTL
  freeze, against the target of 62% (listed miss, run 68).
- The top's setup repair also reads the late change's 50% completion
  budget and 10 ps, with the same margin on the fault records, and the
  inputs that reach a clock gate's enable get a plain port buffer. The
  three fault-record gate enables of the late change then have +60.2
  to +69.5 ps at 50%, and the ECO changes no instance (run 68).
- The top's route stage gives slack back for power, which takes the
  top's own cells from 13.97 to 11.30 mW and its SLVT share from 19.8%
  to 11.9% (run 68).
- The slice's mean insertion stays under 235 ps and its clock pins
  inside 355 to 385 ps (design review V3), and the flat insertion is
  613.7 ps.
- `make formal` checks every surviving mutant at one solver step a
  cycle, with covers of each mutant's site and an unbounded engine that
  uses the input rules (run 63), and CI starts its longest job first
  (run 64).

Every port budget is a share of the period, while uncertainty, hold,
insertion delay and skew limits are absolute, and the power is
measured at 909 ps. By that arithmetic a layout that meets the timing
targets at 909 ps also meets those of the 1.05 GHz grade, but releases
1.3 and 1.3.1 were not timed at 952 ps, and their power at 952 ps was
not measured.
Release 1.2 stays the design closed and judged at 952 ps, built from
its own commit.

The runs behind the figures are listed in [runs/runs.rst](runs/runs.rst):

- Run 62: synthesis and layout of both levels at 909 ps, the slice's
  layouts against its power, and the top's clock aims.
- Run 63: `make formal` at one solver step a cycle.
- Run 64: CI timed at four threads before and after its new order.
- Run 65: the late change on the base at 909 ps.
- Run 66: `make signoff SIGNOFF_RECORD=--record` from a clean checkout
  of commit a81e8c0, with an empty build folder (the slice's whole runs
  of both revisions ended).
- Run 67: `signoff run --release` of the slice on the build of run 66,
  from commit de0508f.
- Run 68: the tops' whole runs on the build of run 66, the block's
  power at the ECO revision, the power recovery at the top, the whole
  runs of the new top, the slice's utilization, and the release runs
  of the slice's ECO revision and both tops.
- Run 69: the register port's repair and its testbench cases, the
  top's route and final stages, `make signoff SIGNOFF_RECORD=--record`
  from a clean checkout of commit 31edef1, and the tops' whole runs
  after the final stage's repair (commit 3b9e104).
- Run 70: `make signoff SIGNOFF_RECORD=--record` and the release runs
  from a clean checkout of commit bc0088a (the design of commit
  3b9e104), and sign-off's pending rows tried again.

Verdict lines are in [runs/signoff](runs/signoff) (whole runs) and
[runs/release](runs/release) (release runs), recorded figures in
[runs/signoff.csv](runs/signoff.csv), power profiles in
[runs/power](runs/power), and excerpts of the ECO's changed-instance
reports in [runs/eco](runs/eco). SS is 0.63 V and 100 C, with 5% OCV.
The register file has a typical-only model, so every figure that rests
on it (macro timing, power, IR drop) is an estimate.

The targets of releases 1.2, 1.3 and 1.3.1 are given below side by
side, release 1.2 at 952 ps from run 59 (commit 1233317), release 1.3
at 909 ps from run 66 for the slice (commit a81e8c0) and run 68 for the
top (commit a27c9a2), and release 1.3.1 from run 70 (commit bc0088a,
the design of commit 3b9e104). Flat figures come from the project's own checks
on the routed netlists of both levels. The slice's two revisions have
the same layout and the same figures.

| target | limit | level | release 1.2, 952 ps (run 59) | release 1.3, 909 ps (runs 66 and 68) | release 1.3.1, 909 ps (run 70) |
|---|---|---|---|---|---|
| power at the workload | slice <= 22.8 mW, block <= 195.0 mW | slice | 22.00 mW | **22.61 mW** | **22.61 mW** |
| | | top, base / ECO | 187.29 / 187.51 mW | **192.20 / 192.43 mW** | **193.51 / 193.73 mW** |
| setup slack at SS | >= 0 | slice | +27.9 ps | +20.4 ps | +20.4 ps |
| | | top, base / ECO | +49.4 / +8.6 ps | +22.7 / +22.7 ps | +34.3 / +34.3 ps |
| | | flat, base / ECO | +52.8 / +17.9 ps | +29.9 / +29.9 ps | +30.0 / +31.3 ps |
| | | next-head loop, flat | +131.9 ps | +87.0 ps | +91.1 ps |
| hold slack at SS and FF | >= 0 | slice | +7.6 ps | +9.0 ps | +9.0 ps |
| | | top, base / ECO | +9.8 / +9.8 ps | +10.0 / +10.0 ps | +9.7 / +9.7 ps |
| | | flat at FF, base / ECO | +7.5 / +4.8 ps | +10.2 / +10.2 ps | +3.9 / +4.0 ps |
| record-gate enables at 50% | >= 0 | top, base / ECO | -64 to -84 ps moved to 909 ps (design review V2) | +60.2 to +69.5 / same | +78.4 to +98.7 / same |
| clock insertion | flat <= 640 ps; plan: slice mean <= 235 ps, slice pins 355 to 385 ps, top registers 580 to 640 ps | slice, mean | 217.3 ps | 221.7 ps | 221.7 ps |
| | | slice pins | 359.0 to 369.8 ps | 364.0 to 365.7 ps | 361.0 to 370.5 ps |
| | | top, mean, base / ECO | 590.3 / 590.4 ps | 582.9 / 583.1 ps | 592.0 / 592.2 ps |
| | | flat | 614.6 ps | 613.7 ps | 619.6 ps |
| clock skew | slice <= 50 ps, flat <= 120 ps | slice | 25.4 ps | 22.1 ps | 22.1 ps |
| | | top, base / ECO | 31.6 / 31.6 ps | 22.1 / 20.6 ps | 35.4 / 35.4 ps |
| | | flat, base / ECO | 47.9 / 47.9 ps | 41.1 / 41.1 ps | 48.9 / 48.9 ps |
| groups retired per 1,000 cycles | >= 1000 | both levels | 1000 | 1000 | 1000 |
| completion to commit | <= 6 cycles | both levels | 5 | 5 | 5 |
| fault to redirect | <= 5 cycles | both levels | 5 | 5 | 5 |
| completion and commit budgets | 40% base, 50% ECO | top | 40%, 50% (own check `port_budget`) | 40%, 50% (own check `port_budget`) | 40%, 50% (own check `port_budget`) |
| SLVT share of cells | <= 28% (plan: 20% at each level) | slice | 10.7% | 8.6% | 8.6% |
| | | top, base / ECO | 3.0% / 3.1% | 11.9% / 11.9% | 17.8% / 17.8% |
| | | all cells | 10.1% | 8.9% | 9.3% |
| utilization of the synthesized slice | 62% at RTL freeze | slice | 62.3% | **63.9% (listed miss)** | **63.9% (listed miss)** |
| die area of the slice | <= 5,375 um2 | slice | 5,374.8 um2 | 5,374.8 um2 | 5,374.8 um2 |
| channels between slices | <= 12 um | top | 12.0 and 11.88 um | 12.0 and 11.88 um | 12.0 and 11.88 um |
| static IR drop, VDD / VSS | slice 1%, top 2% | slice | 0.93% / 0.93% | 0.95% / 0.96% | 0.95% / 0.96% |
| | | top, base / ECO | 1.76% / 1.37%, 1.76% / 1.37% | 1.80% / 1.40%, 1.80% / 1.40% | 1.81% / 1.40%, 1.81% / 1.40% |
| router and DRC markers | 0 | both levels, both revisions | 0, 0 | 0, 0 | 0, 0 |
| coverage of lines and branches | >= 90% | slice / top | 100%, 100% / 100%, 99.4% | 100%, 100% / 100%, 99.4% | 100%, 100% / 100%, 99.4% |
| mutants caught | 85% of 30, 70% of 20 in control | slice | **73.3% (open)**, 80% | **73.3% (open)**, 80% | **73.3% (open)**, 80% |
| | | top | **73.3% (open)**, 70% | **73.3% (open)**, 70% | **73.3% (open)**, 70% |
| gate simulation | passes | both levels | 24 of 24 | 24 of 24 | 24 of 24 |
| cells synthesized | planned 18,500 a slice, 4,800 top | slice / top | 18,480 / 4,837 | 19,307 / 4,863 | 19,307 / 4,829 |
| instances changed by the ECO | <= 2% of the base's instances but fill | top | 6 of 19,332 (budget 386) | 0 of 18,823 (budget 376) | 0 of 19,524 (budget 390) |
| | | slice | 0 of 24,118 (budget 482) | 0 of 25,096 (budget 501) | 0 of 25,096 (budget 501) |
| netlists equal to the RTL | proved | both levels, both revisions | proved | proved | proved |

The verdicts of the whole runs and release runs of releases 1.3.1 and
1.3 are given below. Release 1.2's whole runs (run 59) and release runs
(run 60) all ended OPEN or FAIL on the mutant share.

| configuration | whole run, 1.3.1 | release run, 1.3.1 | whole run, 1.3 | release run, 1.3 |
|---|---|---|---|---|
| `rob_slice` | OPEN: 27 passed, mutants open (run 70) | FAIL: 28 passed, mutants failed, record passed (run 70) | OPEN: 27 passed, mutants open (run 66) | FAIL: 28 passed, mutants failed (run 67) |
| `rob_slice_eco` | OPEN: 28 passed, mutants open (run 70) | FAIL: 29 passed, mutants failed, record passed (run 70) | OPEN: 28 passed, mutants open (run 66) | FAIL: 29 passed, mutants failed (run 68) |
| `rob` | OPEN: 27 passed, mutants and levels open (run 70) | FAIL: 28 passed, mutants and levels failed, record passed (run 70) | OPEN: 27 passed, mutants and levels open (run 68) | FAIL: 28 passed, mutants and levels failed, record passed (run 68) |
| `rob_eco` | OPEN: 28 passed, mutants and levels open (run 70) | FAIL: 29 passed, mutants and levels failed, record passed (run 70) | OPEN: 28 passed, mutants and levels open (run 68) | FAIL: 29 passed, mutants and levels failed, record passed (run 68) |

A release run may leave nothing open, so every release run fails on
the whole draw's mutant share, and the tops also on levels. The whole
runs of the a81e8c0 top (run 68) ended OPEN at the base (27 passed,
194.87 mW) and FAIL at the ECO revision, on the block's power goal
alone (195.10 mW against 195.0 mW).

The mutants that survive and what each rests on are given below (whole
runs of run 59 at both levels, of run 66 at the slice and of run 68 at
the top, whose draws and survivors are the same, with the formal checks
of run 63 at 8 groups). Runs 69 and 70 caught 22 of 30 at both levels again,
with survivors of the same kinds. A bound of N cycles covers the first
N cycles from reset.

| survivor | level | rests on |
|---|---|---|
| drain queue's flush kill of an entry and flush test of a landing record (six at the slice, three at the top) | slice, top | argument (verification section 6); formal check at the slice's ports: site reached by cycle 14, no difference within 20 cycles (21 for one), which covers the kill window and the reallocation of the earliest split but not the first record of the reallocated group; the forced mask bit and the forced index match never reach their site within 22 cycles; unbounded attempts undecided (run 63) |
| retire rule of a record landing in its group's clear (two) | slice | argument; formal check, site reached, no difference within 20 cycles, unbounded undecided (run 63) |
| cause after a dropped record (four at the top, one at the slice) | slice, top | argument; formal check, site reached by cycle 18, no difference within 20 to 24 cycles, unbounded undecided (run 63) |
| slot valid stuck at 1 in one slice | top | argument (the other seven slices); differs at the slice's ports in cycle 19 (run 63), not checked at the top |
| window's flush clear in one slice | top | argument (the other seven slices); differs at the slice's ports (run 63), not checked at the top |
| window output gate's enable stuck at 1, lost reset of `out_live` | slice | argument (read only after a retire that loads them); differ at the slice's ports (run 63); every run passes with them in every slice |
| read enable for every group, read enable's head-move term | slice, top | only adds reads; the head-move term is proved never exercised under the input rules, no difference within 24 cycles (run 63); `make compare` never sees a head move other than one step |
| pointers' last-group term | top | argument; formal check at `rob` with its slices at 8 groups: site reached in cycle 19, no difference within 25 cycles, unbounded undecided (run 63) |
| an address gate's scan enable | top | only adds loads of an address that is not read |
| execution-fault cause decoder of one index and port in slice 4 | top | not reached: the full product of slot, index and port needs about 25 s more than the bench's 40 s (verification section 7) |

The late change moves the commit bus into the north strip's mouth on
the west edge and tightens the completion and commit budgets to 50%
([doc/eco.rst](doc/eco.rst)). On the base of release 1.3.1 the ECO moves
190 pins, reroutes 190 nets, resizes no cell and leaves every clock
tree cell and flop where it was; the slice is unchanged.

## Building

The project needs the installed `signoff` command (the sign-off), the
tools listed in [tools/README.rst](tools/README.rst) (synthesis, layout,
simulation and equivalence), OpenROAD, Yosys, Verilator, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The build
folder `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: design, bench, coverage and mutant sign-off checks, the testbench in the simulator, synthesis, equivalence, early sign-off, both levels through detailed routing with their layout and timing sign-off groups and routed proofs, the floorplan check, and the project's own checks on the routed netlists and on their bad inputs |
| `make signoff` | rebuilds both levels of both revisions to GDS, runs the whole sign-off of each (slices before their tops) beside the routed proofs and the project's own checks on both revisions, then the pictures, the report excerpts and the power profiles of both base levels (runs/power) |
| `make release` | after `make signoff`, `signoff run --release` on the four configurations (slices first) and their verdict lines in runs/release |
| `make eco` | the interface ECO of both levels from the routed base, with its changed-instance reports |
| `make eco-timing` | the top's late-change paths at the 50% budgets by name (record-gate enables, worst completion input and register, worst commit output) on the routed base and the ECO revision, in `build/checks/eco_timing` |
| `make synth` | synthesis of the slice and the top |
| `make place` | floorplan and placement of both levels |
| `make bench` | the twelve testbench runs in the simulator |
| `make compare`, `make compare-fail` | the current top against the top of an earlier commit (`COMPARE_REF`, release 1.0 by default) on the same random stimulus at 120, 96 and 48 groups, every port and fault register compared in every cycle, and the comparison failing on a planted fault |
| `make formal`, `make formal-NAME` | the surviving mutants of tests/cases/mutants checked against the slice at its ports (the pointers' job against the top) under the specification's input rules, one solver step a cycle, with a cover of each mutant's site, an unbounded attempt and a bounded run, all jobs or one, with the group count reduced to 8 (run 63) |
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
  of verification section 6 (runs 44 and 55), the testbench's
  window-entry phase, which catches every survivor that the ports can
  show (runs 59 and 60), and the formal checks of runs 61 and 63, whose
  bounds (20 to 25 cycles in run 63) stop short of the record of a
  reallocated group and of the reuse of an index, and whose unbounded
  attempts are undecided. Release 1.3.1 adds no test for a survivor.
  The per-index decoder of slice 4 would need a longer bench than
  sign-off allows.
- The tops' levels check, at both revisions, waits for the slice to
  pass a whole run.
- The slice's synthesized netlist fills 63.9% of its outline, against
  the specification's 62% at RTL freeze (pending row
  `slice_utilization`). The outline was fixed at RTL freeze (62.3% at
  952 ps). The plain synthesis at 909 ps fills 62.7% but draws 22.94 mW
  a slice against the goal of 22.8 mW, and every synthesis with a
  power price tried gives 63.1% or more (run 68). The floorplan check
  reports the item as a listed miss.
- Sign-off limit (pending row `eco_port_entries`): sign-off binds the
  locked 40% port entries of the completion and commit ports ahead of
  the ECO configuration's 50% entries, so its `sdc` check passes on the
  base's constraints (runs 47, 50 and 55, and again at 909 ps on the
  base of run 62, where the check passes with the ECO's budgets left at
  40%, and again in runs 68, 69 and 70). The project's check `port_budget`
  holds the ECO revision's constraints to 50% in its place.
- Sign-off limit (pending row `eco_frozen_start`): sign-off's layout
  tool cannot read the project's routed databases (schema revision
  0.139 against 0.129, tried again on the base of run 62 and in runs
  68, 69 and 70), so the ECO's frozen tables start from the base's DEF (top) or routed netlist
  (slice, whose DEF equals the base's). The slice's unchanged placement
  and wires are shown by the ECO's changed-instance report.
- The block draws 193.51 mW at the base and 193.73 mW at the ECO
  revision, against 195.0 mW. The slice's power (22.61 mW) leaves
  0.19 mW under its goal, which the eight slices multiply.
- The slice's setup margin is +20.4 ps at sign-off and the flat
  loop's +91.1 ps (release 1.2: +27.9 and +131.9 ps at 952 ps).
- The top's power recovery judges cells on global routes. The flush
  mask to the far slices is kept from it, because it missed by 25.6 ps
  after detailed routing without that rule (run 68), and other long
  broadcasts may move the same way in another layout. Release 1.3.1's
  top has +34.3 ps at sign-off, from `lsf_record[167]` into a fault
  record register.
- The clock stage's estimate of the slice pins and the top's registers
  moved by -17 to +12 ps in routing from one build to the next (run 62),
  against a pin range of 30 ps. The pins of release 1.3.1 sit at 361.0
  to 370.5 ps and the top's registers at a mean of 592.0 ps, both
  inside the plan, but another layout may land outside it.
- The gcells at the notch's inner corner are full on global routes. The
  spare share that lets the detailed router close there was found on
  one placement, where the same share over the junction alone left 7
  markers (run 69), and another placement may need more.
- The flat hold margin at FF is +3.9 ps at the base and +4.0 ps at the
  ECO revision (release 1.3: +10.2 ps), inside the slices.
- The testbench's held-acknowledge sweep puts the core domain's release
  at three places in the reg_clk cycle in `reset_core` and one in
  `reset_both`, each run starts the two clocks at one alignment, and
  after a reset has dropped `reg_ack` the testbench raises the next
  request at the next edge whatever `reg_ack` does then (verification
  document, section 5).
- The feed points of the core's grid stand 25.6 um apart (run 46).
  Integration notes section 6 gives what the parent grid must provide.
- CI (`make ci`) aims at 30 minutes. The CI of the landing of commit
  1a7c677 passed in 32 minutes. On this machine it passed in 38 minutes
  at three jobs on commit 7640b9e, in a fresh clone with an empty home
  folder and no other run (run 70), and the top's mutant check alone
  takes 53 minutes at two jobs.
- Weaknesses: the drain queue's flush kill, its retire rule and the
  pointers' last-group term are redundant at the ports; the testbench
  changes inputs after the rising edge only; the bench's twelve runs
  take about 30 s of the 40 s that sign-off allows; the power goals rest
  on the register file's typical-only model and on a workload without
  faults, whose idle completion fields toggle at random; the slice's
  layouts of run 62 are one draw each, with no other seeds tried.
