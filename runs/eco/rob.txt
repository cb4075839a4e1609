# Excerpt of the changed-instance report of the ECO of rob, copied by make excerpts
# from build/eco/rob/changes.rpt on commit 1233317.
Changed instances of rob, ECO revision against the routed base

instances of the base (no fill)    19332
cells added                        0
cells removed                      0
cells resized                      6
cells moved                        0
added, resized or moved            6 of 19332 (0.03%, limit 2%)
fill and decap cells               1 added, 0 removed
ports moved                        190
clock tree cells                   0 of 154 changed
flops                              0 of 1652 moved, 0 added

Instances
change   name                                         cell before                cell after                 place before           place after
resized  input14377                                   HB4xp67_ASAP7_75t_R        HB4xp67_ASAP7_75t_SL       (119.502, 0.270)       (119.502, 0.270)
resized  input14391                                   HB4xp67_ASAP7_75t_R        HB4xp67_ASAP7_75t_SL       (115.020, 0.270)       (115.020, 0.270)
resized  input14405                                   HB4xp67_ASAP7_75t_R        HB4xp67_ASAP7_75t_SL       (120.636, 0.000)       (120.636, 0.000)
resized  input14492                                   HB4xp67_ASAP7_75t_R        HB4xp67_ASAP7_75t_SL       (113.832, 0.000)       (113.832, 0.000)
resized  input14493                                   HB4xp67_ASAP7_75t_R        HB3xp67_ASAP7_75t_SL       (104.004, 0.000)       (104.004, 0.000)
resized  input14502                                   HB4xp67_ASAP7_75t_R        HB4xp67_ASAP7_75t_SL       (106.704, 0.000)       (106.704, 0.000)

Ports
port                     shape before                             shape after
commit_checkpoint[0]     M5 47.952 354.156 47.976 354.240         M4 0.000 342.912 0.084 342.936
commit_checkpoint[1]     M7 47.872 354.171 47.904 354.240         M6 0.000 343.040 0.072 343.072
commit_checkpoint[2]     M5 47.856 354.156 47.880 354.240         M4 0.000 342.960 0.084 342.984
commit_checkpoint[3]     M5 47.760 354.156 47.784 354.240         M4 0.000 343.200 0.084 343.224
commit_checkpoint[4]     M7 47.744 354.171 47.776 354.240         M4 0.000 343.104 0.084 343.128
commit_checkpoint[5]     M5 47.664 354.156 47.688 354.240         M4 0.000 343.008 0.084 343.032
commit_mapping[0]        M7 47.616 354.171 47.648 354.240         M4 0.000 343.392 0.084 343.416
commit_mapping[1]        M5 42.672 354.156 42.696 354.240         M4 0.000 348.192 0.084 348.216
commit_mapping[2]        M5 42.096 354.156 42.120 354.240         M4 0.000 348.528 0.084 348.552
commit_mapping[3]        M7 41.472 354.171 41.504 354.240         M4 0.000 348.624 0.084 348.648
Clock tree cells (name, cell, place, orientation) against the base
  all 154 unchanged

Flop places against the base
  all 1652 unchanged

