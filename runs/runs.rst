==========================================================
ROB-G96 reorder buffer: runs
==========================================================

1 Table of runs
===============

Each run that decided something is listed below, newest last. Slack is
at the SS corner with 5% OCV and 30 ps of setup uncertainty, in ps.
Hold is at FF. Overflow is the global router's, and DRC the detailed
router's count. Area is the standard-cell and macro area in um2. A dash
means that the stage did not produce the figure.

== ============================ ============ ====== ======== ====== ======== === =====
id run                          stage        WNS    TNS      hold   overflow DRC area
== ============================ ============ ====== ======== ====== ======== === =====
1  slice synthesis, 96 groups   synthesis    -138.6 -        -      -        -   2,760
2  top synthesis, 96 groups     synthesis    5.0    -        -      -        -   717
3  slice synthesis, 120 groups  synthesis    -136.9 -        -      -        -   3,106
4  top synthesis, 120 groups    synthesis    -2.1   -        -      -        -   736
10 slice placement              placement    41.6   0        -      0        -   3,510
11 slice clock tree, root delay clock tree   14.7   0        10.0   -        -   3,626
12 slice route, macro pins      route        20.2   0        8.4    0        0   3,702
13 slice port buffers           final        26.8   0        9.2    0        0   3,741
30 top placement baseline       placement    40.6   0        -      8%       -   2,562
31 top pins by slice, fences    placement    -386.4 -126,024 -      19%      -   2,607
32 top fences released          placement    50.8   0        -      4%       -   1,985
33 top density 0.35             placement    45.5   0        -      1 edge   -   -
34 top clock tree               clock tree   45.7   0        -98.3  -        -   2,351
35 top first global route       global route -77.0  -        -107.5 10%      -   -
36 top hold delay cells         clock tree   24.7   0        8.9    -        -   -
37 top slice clock branch       clock tree   39.2   0        9.8    -        -   -
38 top global route             global route 34.5   0        10.4   0        -   -
39 top detailed route, final    final        18.8   0        10.1   0        0   2,010
40 top first whole sign-off     sign-off     24.2   0        10.1   0        0   1,892
41 top rebuilt, make signoff    sign-off     42.5   0        8.9    0        0   1,888
42 top grid at half pitch       route        33.4   0        9.8    4 edges  0   -
43 make signoff, new grid       sign-off     38.3   0        9.8    4 edges  0   1,916
45 top clock chains trimmed     final        31.1   0        9.0    -        0   2,290
46 top grid at the load lines   final        26.7   0        9.9    8 edges  0   2,145
47 interface ECO of the top     ECO          13.2   0        9.0    -        0   -
48 make signoff, both revisions sign-off     26.3   0        8.9    -        0   2,172
49 release runs, SLVT swap      sign-off     -      -        -      -        -   -
50 make signoff, clean checkout sign-off     26.3   0        8.9    -        0   2,172
51 release runs of run 50       sign-off     26.3   0        8.9    -        0   2,172
52 slice power change           sign-off     34.1   0        9.1    -        -   3,757
53 top register tree balance    clock tree   -14.7  -88.6    -4.2   -        -   -
54 first build of release 1.1   final        25.2   0        9.9    -        0   2,140
55 make signoff, release 1.1    sign-off     28.8   0        9.7    -        0   2,022
56 release runs of run 55       sign-off     28.8   0        9.7    -        0   2,022
57 LVT-first repair, top lead   final        43.7   0        10.6   -        0   2,003
59 make signoff, release 1.2    sign-off     49.4   0        9.8    -        0   1,885
60 release runs of run 59       sign-off     49.4   0        9.8    -        0   1,885
62 layout at 909 ps, top        final        36.9   0        10.1   -        0   2,314
64 CI timed, 909 ps period      sign-off     -5.7   -5.7     9.7    -        0   2,012
65 ECO at 909 ps                ECO          36.9   0        10.1   -        0   -
66 make signoff 1.3, slice      sign-off     20.4   0        9.0    -        0   3,306
67 release run, 1.3 slice       sign-off     20.4   0        9.0    -        0   3,306
68 whole runs 1.3, top          sign-off     22.7   0        10.0   -        0   1,721
69 top, spare tracks at corner  final        29.4   0        9.9    0        0   2,027
69 make signoff 1.3.1, slice    sign-off     20.4   0        9.0    -        0   3,306
69 whole runs 1.3.1, top        sign-off     34.3   0        9.7    -        0   1,909
70 make signoff 1.3.1, slice    sign-off     20.4   0        9.0    -        0   3,306
70 make signoff 1.3.1, top      sign-off     34.3   0        9.7    -        0   1,909
== ============================ ============ ====== ======== ====== ======== === =====

The synthesis slack is the timer's report on the unrepaired netlist with
ideal clocks. Synthesis's own layout estimate met the period at both
levels in runs 1 to 4. The top's areas are its own standard cells only,
and its overflow column gives the share of the die over comfortable
capacity at global route. Run 35 was stopped before detailed routing.
The slice's whole sign-off run on commit de41c85 passed 25 checks and
failed mutants (50% of 30), gate simulation and record. Runs 40 and 41
give sign-off's own figures (SS setup, worst hold, router markers and
cell area of the top alone). In run 41 the slice passed every check but
mutants. The file runs/signoff.csv holds the figures that sign-off
recorded in run 50 (written by the command with --record), runs/signoff
the verdict lines of that run (written by make excerpts), and
runs/release those of the release runs of run 51 (written by make
release-excerpts). Rows 50 and 51 give the base top's figures.
Row 52 is the slice alone (its power, slack and clock checks), row 53
the clock stage on the placement of the first top build of release
1.1, and row 54 the layout's own final report of the top. Rows 55 and
56 give sign-off's figures of the base top, whose file runs/signoff.csv
now holds the figures of run 55, and runs/power the power profiles of
that run (written by make excerpts with scripts/power_profile.py).
Row 57 is the layout's own final report of the top. Run 58 compared
the RTL with the RTL of releases 1.0 and 1.1 in simulation and has no
row, because it built no layout.
Rows 59 and 60 give sign-off's figures of the base top, whose file
runs/signoff.csv now holds the figures of run 59. Runs 61 and 63
checked mutants formally and have no row. Row 64 gives the top's routed
figures from the build that timed CI at the 909 ps period, where the
slice missed setup by 43.3 ps.
Rows 62 and 65 give the layout's own final report of the top of
release 1.3 at 909 ps, base and ECO revision. Row 66 gives sign-off's
figures of the slice, whose whole run was the only one of run 66 to end
in the session, and row 67 those of its release run. Row 68 gives
sign-off's figures of the top of release 1.3, whose route stage gives
slack back for power, on the build of run 66; runs/signoff.csv holds
the figures of run 66 for the slice's two revisions and of run 68 for
the top's two revisions, and runs/release the verdict lines of the
release runs of release 1.3 (runs 67 and 68).
Rows 69 give the layout's own final report of the top of release 1.3.1,
whose route stage keeps spare tracks at the inner corner, and sign-off's
figures of the slice from the clean build of commit 31edef1 and of the
top after the final stage's slew repair (commit 3b9e104);
runs/signoff.csv now holds the figures of run 69 for all four
configurations.
Rows 70 give sign-off's figures from the clean build of commit bc0088a
(the design of commit 3b9e104), whose recorded figures equal run 69's,
so runs/signoff.csv is unchanged; runs/release holds the verdict lines
of its release runs.
Run 44 changed only the testbench and measured the mutant figures of
both levels again with the mutant check alone. It has no row, because it
built no layout.
