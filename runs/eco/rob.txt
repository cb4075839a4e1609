# Excerpt of the changed-instance report of the ECO of rob, copied by make excerpts
# from build/eco/rob/changes.rpt on commit bc0088a.
Changed instances of rob, ECO revision against the routed base

instances of the base (no fill)    19524
cells added                        0
cells removed                      0
cells resized                      0
cells moved                        0
added, resized or moved            0 of 19524 (0.00%, limit 2%)
fill and decap cells               0 added, 0 removed
ports moved                        190
clock tree cells                   0 of 156 changed
flops                              0 of 1652 moved, 0 added

Instances
change   name                                         cell before                cell after                 place before           place after

Ports
port                     shape before                             shape after
commit_checkpoint[0]     M5 47.952 354.156 47.976 354.240         M4 0.000 342.912 0.084 342.936
commit_checkpoint[1]     M7 47.872 354.171 47.904 354.240         M4 0.000 343.008 0.084 343.032
commit_checkpoint[2]     M5 47.856 354.156 47.880 354.240         M4 0.000 342.960 0.084 342.984
commit_checkpoint[3]     M5 47.760 354.156 47.784 354.240         M4 0.000 343.152 0.084 343.176
commit_checkpoint[4]     M7 47.744 354.171 47.776 354.240         M6 0.000 343.040 0.072 343.072
commit_checkpoint[5]     M5 47.664 354.156 47.688 354.240         M4 0.000 343.344 0.084 343.368
commit_mapping[0]        M7 47.616 354.171 47.648 354.240         M6 0.000 342.848 0.072 342.880
commit_mapping[1]        M5 42.672 354.156 42.696 354.240         M4 0.000 347.568 0.084 347.592
commit_mapping[2]        M5 42.096 354.156 42.120 354.240         M4 0.000 348.864 0.084 348.888
commit_mapping[3]        M7 41.472 354.171 41.504 354.240         M4 0.000 349.200 0.084 349.224
Clock tree cells (name, cell, place, orientation) against the base
  all 156 unchanged

Flop places against the base
  all 1652 unchanged

