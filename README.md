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

<img src="doc/images/rob.png" alt="Placed top" width="360">

## Status

**Not signed off.** The slice is routed and its whole sign-off run
passes 25 checks and fails three (mutants, gate simulation, record).
The top is routed with zero router markers and streamed to GDS, and
its slack, electrical, clock, routing, placement, macro and grid
sign-off groups pass (setup +24.2 ps, hold +10.1 ps, runs 36 to 39),
but it has had no whole sign-off run. The late change (the interface
ECO) has not been started. The figures
below come from commit de41c85, from the slice's whole sign-off run
(build/signoff/rob_slice_full2) and the runs named in
[runs/runs.rst](runs/runs.rst). Every open item is listed in
[signoff/pending](signoff/pending).

The targets are compared with the measured results below. SS is
0.63 V and 100 C, with 5% OCV. Macro timing rests on a typical-only
model of the register file, so every figure that involves it is an
estimate.

| target | limit | slice | top | source |
|---|---|---|---|---|
| setup slack at SS | >= 0 | +28.8 ps, routed | +45.7 ps after the tree, estimated wires | slice sign-off run; run 34 |
| hold slack at SS and FF | >= 0 | +9.8 ps, routed | -98 ps after the tree, open | slice sign-off run; run 34 |
| clock insertion | slice 210 to 250 ps, top 580 to 640 ps, flat <= 640 ps | 242.1 ps | registers 607 ps, slice pins 395 ps (plan 370 to 390) | slice sign-off run; run 34 |
| clock skew | slice <= 50 ps, flat <= 120 ps | 22.5 ps | 15.1 ps over its own registers; flat not measured | slice sign-off run; run 34 |
| groups retired per 1,000 cycles | >= 1000 | 1000 | 1000 | bench run workload |
| completion to commit | <= 6 cycles | 5 | 5 | bench run workload |
| fault to redirect | <= 5 cycles | 5 | 5 | bench run stops |
| SLVT share of cells | <= 28% | 17.0%, routed | 0.6% synthesized | slice run 13; SLVT check |
| utilization at RTL freeze | 62% | 62.1% synthesized, 74.6% routed with fill excluded | not applicable | floorplan |
| channels between slices | <= 12 um | not applicable | 12.0 and 11.88 um | floorplan check |
| static IR drop | slice 1%, top 2% | passes the slice's 1% limit | not run | slice sign-off run |
| router violations | 0 | 0 | not routed | slice run 13 |
| cells | planned 35,000 a slice, 25,000 top | 18,475 synthesized at 120 groups | 4,845 synthesized | runs 3 and 4 |
| power at the workload | none | 24.8 mW | not run | slice sign-off run |
| equivalence of the routed netlist | proved | proved | not routed | make equiv-final |

## Building

The project needs the installed `signoff` command (the sign-off), the
tools listed in [tools/README.rst](tools/README.rst) (synthesis, layout,
simulation and equivalence), OpenROAD, Yosys, Verilator, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The build
folder `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: design, bench and mutant sign-off checks, the testbench in the simulator, synthesis, equivalence, early sign-off, the slice through routing with its layout and timing sign-off groups and routed proof, the top through placement, the floorplan check and the project's own checks |
| `make synth` | synthesis of the slice and the top |
| `make place` | floorplan and placement of both levels |
| `make bench` | the twelve testbench runs in the simulator |
| `make checks`, `make checks-fail` | the project's own checks (four-state reset, SLVT share, flat timing, flat clock, scan shift) and their failures on bad inputs |

## Documents

| document | content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: units, ports, pipeline, slice, top, register port, clocks, resets, memories, sizing |
| [doc/interface.rst](doc/interface.rst) | what is seen at the ports and registers |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, pins, channels, clock trees, power grid |
| [doc/integration.rst](doc/integration.rst) | hand-off views, clocks, resets, scan and power for integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings and what covers them |
| [doc/verification.rst](doc/verification.rst) | test plan |
| [runs/runs.rst](runs/runs.rst) | table of runs and their records |

## Open items

- The routed top has had no whole sign-off run (DRC, LVS, IR drop and
  power of the top are not run), and the routed top is not yet in CI.
- Mutant scores are open: 67% of 30 and 60% of 20 in control logic at
  the top, 50% of 30 at the slice (limits 85% and 70%). The survivors
  sit in the flush and retire kills of the drain queue and window, the
  drop path and the pointers' last-group test, and need better tests.
- The placed top has 3.9% of its rows beyond the tap distance (limit
  2%) where the vertical channel is blocked.
- Gate simulation stops on the retire unit's window assertion before
  the reset has acted from a random start.
- `make signoff` (a whole run of every level from a clean checkout) is
  not defined yet, and the late change has not been started.
