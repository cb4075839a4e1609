==========================================================
Run 32: fences for placement only and a blocked spine
==========================================================

1 Change
========

The fences are now taken away after global placement and the scan
stitch. The vertical channel up to channel 3-4 became a hard blockage,
with its taps removed. Wires are estimated on M6 and M7, and setup is
repaired once more after legalization.

2 Result
========

The table compares the run with run 30.

=========================== ============ ============
figure                      run 30       run 32
=========================== ============ ============
cells                       24,521       18,216
setup WNS at SS (ps)        +40.6        +50.8
die over comfortable        8%           4%
worst gcell                 178%         161%
gcell edges short           0            1
predicted router markers    11,165       5,035
=========================== ============ ============

The remaining crowding was the cluster of the loop and flush-mask logic
in channel 2-3 and the junction at the notch's inner corner.
