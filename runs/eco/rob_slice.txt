# Excerpt of the changed-instance report of the ECO of rob_slice, copied by make excerpts
# from build/eco/rob_slice/changes.rpt on commit bc0088a.
Changed instances of rob_slice, ECO revision against the routed base

instances of the base (no fill)    25096
cells added                        0
cells removed                      0
cells resized                      0
cells moved                        0
added, resized or moved            0 of 25096 (0.00%, limit 2%)
fill and decap cells               0 added, 0 removed
ports moved                        0
clock tree cells                   0 of 239 changed
flops                              0 of 2570 moved, 0 added

Instances
change   name                                         cell before                cell after                 place before           place after

Ports
port                     shape before                             shape after

Clock tree cells (name, cell, place, orientation) against the base
Clock tree cells (name, cell, place, orientation) against the base
  all 239 unchanged

Flop places against the base
  all 2570 unchanged

