==========================================================
Run 1 to 4: first synthesis and the group count
==========================================================

1 Purpose
=========

The first synthesis of both levels at full size counts the cells, so
that ``GROUPS`` can be set within 48 to 120 to come nearest the planned
35,000 cells a slice.

2 Result
========

Both levels were synthesized at the SS corner with the functional
constraints (runs 1 and 2 at 96 groups), and the slice again at 48 and
120 groups in copies of the package. The counts are given below.

======= ============= ============ =========================
GROUPS  slice cells   top cells    slice flops / clock gates
======= ============= ============ =========================
48      10,876        not run      1,635 / not counted
96      15,899        4,689        2,163 / 114
120     18,477        4,845        2,427 / 138
======= ============= ============ =========================

The slice grows by about 107 cells a group, almost all in the status
flops, their completion decode and the window's status mux. No
accepted count reaches the planned size.

3 Decision
==========

``GROUPS`` was set to 120, the count nearest the planned size, and the
specification's planned sizes were corrected to the measured counts
(section 10). Nothing was added to reach a size.

4 Open points
=============

The unrepaired slice misses the period by 137 ps on the completion
decode into the status cause flops and their clock-gate enables, with
the 40% input budget of the slice's ports. Placement and repair decide
whether the RTL must change there.
