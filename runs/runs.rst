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

==== ============================ =========== ========= ========= ====== ======== ===== ========
id   run                          stage       WNS       TNS       hold   overflow DRC   area
==== ============================ =========== ========= ========= ====== ======== ===== ========
1    slice synthesis, 96 groups   synthesis   -138.6    -         -      -        -     2,760
2    top synthesis, 96 groups     synthesis   5.0       -         -      -        -     717
3    slice synthesis, 120 groups  synthesis   -136.9    -         -      -        -     3,106
4    top synthesis, 120 groups    synthesis   -2.1      -         -      -        -     736
==== ============================ =========== ========= ========= ====== ======== ===== ========

The synthesis slack is the timer's report on the unrepaired netlist with
ideal clocks. Synthesis's own layout estimate met the period at both
levels in runs 1 to 4.
