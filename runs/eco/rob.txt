# Excerpt of the changed-instance report of the ECO of rob, copied by make excerpts
# from build/eco/rob/changes.rpt on commit 240d4d2.
Changed instances of rob, ECO revision against the routed base

instances of the base (no fill)    21676
cells added                        0
cells removed                      0
cells resized                      5
cells moved                        0
added, resized or moved            5 of 21676 (0.02%, limit 2%)
fill and decap cells               6 added, 0 removed
ports moved                        190
clock tree cells                   0 of 164 changed
flops                              0 of 1652 moved, 0 added

Instances
change   name                                         cell before                cell after                 place before           place after
resized  input13753                                   HB4xp67_ASAP7_75t_R        HB2xp67_ASAP7_75t_SL       (120.528, 0.270)       (120.528, 0.270)
resized  input13766                                   HB4xp67_ASAP7_75t_R        HB3xp67_ASAP7_75t_SL       (116.100, 0.000)       (116.100, 0.000)
resized  input13780                                   HB4xp67_ASAP7_75t_R        HB2xp67_ASAP7_75t_SL       (121.284, 0.270)       (121.284, 0.270)
resized  input13865                                   HB4xp67_ASAP7_75t_R        HB3xp67_ASAP7_75t_SL       (114.858, 0.000)       (114.858, 0.000)
resized  input13866                                   HB4xp67_ASAP7_75t_R        HB1xp67_ASAP7_75t_SL       (105.786, 0.000)       (105.786, 0.000)

Ports
port                     shape before                             shape after
commit_checkpoint[0]     M5 47.952 354.156 47.976 354.240         M4 0.000 342.912 0.084 342.936
commit_checkpoint[1]     M7 47.872 354.171 47.904 354.240         M4 0.000 343.008 0.084 343.032
commit_checkpoint[2]     M5 47.856 354.156 47.880 354.240         M4 0.000 342.960 0.084 342.984
commit_checkpoint[3]     M5 47.760 354.156 47.784 354.240         M4 0.000 343.152 0.084 343.176
commit_checkpoint[4]     M7 47.744 354.171 47.776 354.240         M6 0.000 343.040 0.072 343.072
commit_checkpoint[5]     M5 47.664 354.156 47.688 354.240         M4 0.000 343.344 0.084 343.368
commit_mapping[0]        M7 47.616 354.171 47.648 354.240         M6 0.000 342.848 0.072 342.880
commit_mapping[1]        M5 42.672 354.156 42.696 354.240         M4 0.000 348.816 0.084 348.840
commit_mapping[2]        M5 42.096 354.156 42.120 354.240         M4 0.000 349.392 0.084 349.416
commit_mapping[3]        M7 41.472 354.171 41.504 354.240         M4 0.000 348.528 0.084 348.552
Clock tree cells (name, cell, place, orientation) against the base
  all 164 unchanged

Flop places against the base
  all 1652 unchanged

