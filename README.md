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

**Release 1.0 is not signed off.** Release 1.0 is the design of
commit 240d4d2, built in run 50 and judged in run 51. Its records and
README are those of commit c3a9c3f, which rebuilds it with `make
signoff`. The commits in between add only records, documents, the
release target and the folder of the ECO proof. Releases are named by
commit, since tags do not travel with the repository. Both revisions (the base and the interface ECO) were rebuilt at both levels
from a clean checkout by `make signoff` (run 50, commit 240d4d2),
routed with no router marker, streamed to GDS and taken through the
whole sign-off, and each configuration then went through
`signoff run --release` (run 51). Every level passes every check except
the mutant check, which stays open at both levels (73.3% of 30 at the
slice and 80.0% at the top, limit 85%), and the top's levels check,
which waits for the slice to pass. The release runs therefore end FAIL
on mutants, and at the tops on levels as well. The project's own checks pass on both revisions. The
RTL is frozen (specification section 11). Every open item stands in
[signoff/pending](signoff/pending) with its figure.

The runs behind the figures are listed in [runs/runs.rst](runs/runs.rst):

- Run 50, `make signoff SIGNOFF_RECORD=--record` from a clean checkout
  of commit 240d4d2: synthesis, both layouts and both ECOs, the whole
  sign-off of the slice, the top and both ECO revisions, the routed
  proofs and every own check on both revisions. Every figure equals
  that of runs 48 and 49. The run found that the project's own proof of
  the ECO netlists had never started; it was fixed and both levels
  proved equivalent on that build (commit 36356d6).
- Run 51, `signoff run --release` of the four configurations on the
  build of run 50, from commits 240d4d2 to f4c8617, which differ from
  240d4d2 in runs/signoff.csv alone.

Verdict lines are in [runs/signoff](runs/signoff) (whole runs) and
[runs/release](runs/release) (release runs), recorded figures in
[runs/signoff.csv](runs/signoff.csv), and excerpts of the ECO's
changed-instance reports in [runs/eco](runs/eco). SS is 0.63 V and
100 C, with 5% OCV. Macro timing rests on a typical-only model of the
register file, so every figure that involves it is an estimate.

The targets are compared with the measured results of run 50 below.
The slice's two revisions have the same layout and the same figures.

| target | limit | slice (both revisions) | top, base | top, ECO | flat, base | flat, ECO |
|---|---|---|---|---|---|---|
| setup slack at SS | >= 0 | +28.8 ps | +26.3 ps | +12.5 ps | +20.4 ps, loop +60.3 ps | +4.3 ps, loop +60.3 ps |
| hold slack at SS and FF | >= 0 | +9.8 ps | +8.9 ps | +8.9 ps | +9.0 ps at FF | +9.0 ps at FF |
| clock insertion | flat <= 640 ps | 242.1 ps mean | 587.3 ps mean | 587.4 ps mean | 624.3 ps | 624.3 ps |
| clock skew | slice <= 50 ps, flat <= 120 ps | 22.5 ps | 43.0 ps | 42.6 ps | 52.0 ps | 51.8 ps |
| groups retired per 1,000 cycles | >= 1000 | 1000 | 1000 | 1000 | | |
| completion to commit | <= 6 cycles | 5 | 5 | 5 | | |
| fault to redirect | <= 5 cycles | 5 | 5 | 5 | | |
| completion and commit budgets | 40% base, 50% ECO | not applicable | 40% | 50% (own check `port_budget`) | | |
| SLVT share of cells | <= 28% | 17.4% | 24.8% | 24.8% | 18.1% | 18.1% |
| utilization at RTL freeze | 62% | 62.1% synthesized, 74.6% routed | not applicable | not applicable | | |
| die area of the slice | <= 5,375 um2 | 5,374.8 um2 | | | | |
| channels between slices | <= 12 um | not applicable | 12.0 and 11.88 um | the same | | |
| static IR drop | slice 1%, top 2% | 0.93% | 1.98% VDD, 1.54% VSS | 1.98% VDD, 1.54% VSS | | |
| router and DRC markers | 0 | 0, 0 | 0, 0 | 0, 0 | | |
| coverage of lines and branches | >= 90% | 100%, 100% | 100%, 99.4% | 100%, 99.4% | | |
| mutants caught | 85% of 30, 70% of 20 in control | **73.3% (open)**, 85% | **80.0% (open)**, 70% | **80.0% (open)**, 70% | | |
| gate simulation | passes | 24 of 24 | 24 of 24 | 24 of 24 | | |
| cells | planned 18,500 a slice, 4,800 top | 18,475 synthesized | 4,837 synthesized | the same | 152,600 | |
| power at the workload | none | 24.8 mW | 211.9 mW | 212.1 mW | | |
| instances changed by the ECO | <= 2% of the base's instances but fill | 0 of 23,700 (budget 474) | not applicable | 5 of 21,676 (0.02%, budget 433) | | |
| routed netlist equal to the RTL | proved | proved | proved | proved | | |

The verdicts of the whole runs (run 50) and the release runs (run 51)
are given below.

| configuration | whole run, run 50 | release run, run 51 |
|---|---|---|
| `rob_slice` | OPEN: 27 passed, mutants open | FAIL: 28 passed, mutants failed |
| `rob` | OPEN: 27 passed, mutants and levels open | FAIL: 28 passed, mutants and levels failed |
| `rob_slice_eco` | OPEN: 28 passed, mutants open | FAIL: 29 passed, mutants failed |
| `rob_eco` | OPEN: 28 passed, mutants and levels open | FAIL: 29 passed, mutants and levels failed |

The late change moves the commit bus into the north strip's mouth on
the west edge and tightens the completion and commit budgets to 50%
([doc/eco.rst](doc/eco.rst)). The ECO resizes five completion input
cells of the top (5 of 21,676 instances), moves 190 pins, reroutes 200
nets and leaves every clock-tree cell and flop where it was; the slice
is unchanged.

## Building

The project needs the installed `signoff` command (the sign-off), the
tools listed in [tools/README.rst](tools/README.rst) (synthesis, layout,
simulation and equivalence), OpenROAD, Yosys, Verilator, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The build
folder `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: design, bench, coverage and mutant sign-off checks, the testbench in the simulator, synthesis, equivalence, early sign-off, both levels through detailed routing with their layout and timing sign-off groups and routed proofs, the floorplan check, and the project's own checks on the routed netlists and on their bad inputs |
| `make signoff` | rebuilds both levels of both revisions to GDS, runs the whole sign-off of each (slices before their tops), the routed proofs, the project's own checks on both revisions, the pictures and the report excerpts |
| `make release` | after `make signoff`, `signoff run --release` on the four configurations (slices first) and their verdict lines in runs/release |
| `make eco` | the interface ECO of both levels from the routed base, with its changed-instance reports |
| `make synth` | synthesis of the slice and the top |
| `make place` | floorplan and placement of both levels |
| `make bench` | the twelve testbench runs in the simulator |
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

- Mutants: 73.3% of 30 at the slice and 80.0% of 30 at the top with the
  testbench of run 44 (limit 85%); control logic passes at both levels
  (85% and 70%). For all eight slice survivors and five of the six top
  survivors, doc/verification.rst section 6 argues that they change
  nothing at the ports for any input that the specification allows.
  Each argument is tried at its window's edge by the flush and collide
  runs, which pass with the mutants; no proof was run (run 44). The sixth sits
  in a per-index decoder of one slice at the top, which only the full
  product of slot, index and port would reach. The same holds for the
  ECO configurations, whose RTL and testbench are the base's. Three
  versions of the testbench were scored at the slice (50%, 66.7% and
  73.3%: commit de41c85, runs 43 and 44), and the release runs fail
  on the limit.
- The top's levels check, at both revisions, waits for the slice to
  pass a whole run.
- Sign-off limit (pending row `eco_port_entries`): sign-off binds the
  locked 40% port entries of the completion and commit ports ahead of
  the ECO configuration's 50% entries, so its `sdc` check passes on the
  base's constraints (runs 47 and 50). The project's check
  `port_budget` holds the ECO revision's constraints to 50% in its
  place.
- Sign-off limit (pending row `eco_frozen_start`): sign-off's layout
  tool cannot read the project's routed databases (a newer schema,
  runs 48 and 50), so the ECO's frozen tables start from the base's DEF
  (top) or routed netlist (slice, whose DEF equals the base's). The
  slice's unchanged placement and wires are shown by the ECO's
  changed-instance report.
- The static drop on VDD passes with little margin (1.98% against 2%),
  and the feed points of the core's grid stand 25.6 um apart, closer
  than the earlier 43.2 um grid (run 46). Integration notes section 6
  gives what the parent grid must provide.
- CI passed in a fresh clone with an empty HOME in 31 minutes, three
  jobs at a time on an idle machine (commit 2f500c3; aim 30, limit 60).
- Weaknesses: the drain queue's flush kill, its retire rule and the
  pointers' last-group term are redundant at the ports; the testbench
  changes inputs after the rising edge only; the project's own proof of
  the ECO netlists had not run before run 50 (the sign-off's proof
  had).
