==========================================================
Run 65: the late change on the base at 909 ps
==========================================================

1 Run
=====

The ECO scripts ran unchanged (``make eco``) on the routed base of run
62 in the working build, commit a81e8c0, and again in the clean build
of run 66, with the same result. At 50% of 909 ps the completion budget
leaves 454.5 ps outside the block. The design review's row V2 found
that the base of release 1.2, moved to 909 ps, missed the late change
by 64 to 84 ps at the enables of the three fault-record clock gates,
whose clock comes about 170 ps early, and by 6 ps at the worst
completion register, and that the ECO cannot move a clock cell or flop
to close them.

2 Base
======

The base's setup repair now also reads the late change's completion
budget and 10 ps of margin (``constraints/rob_func_repair.sdc``), and
the inputs that reach a clock gate's enable (the three record-port
``cmp_valid`` bits among them) get a plain ``BUFx4f`` at the pin in
place of the hold delay cell (run 62). Sign-off and the views of the
base keep the 40% budget. The enables of the record gates, timed at SS
on the extracted base of release 1.3 with one corner loaded, are given
below, in ps of slack.

======================================= ============ ============ ==========
end point                               base at 40%  base at 50%  ECO at 50%
======================================= ============ ============ ==========
``u_io.g_record[0].u_record_gate`` ENA  +157.7       +66.8        +66.8
``u_io.g_record[1].u_record_gate`` ENA  +163.6       +72.7        +72.7
``u_io.g_record[2].u_record_gate`` ENA  +172.3       +81.4        +81.4
worst completion register               +139.5       +48.6        +48.6
worst commit output                     +215.3       +124.4       +95.4
======================================= ============ ============ ==========

Each enable is reached from its port's ``cmp_valid`` bit (9, 10 and
11). The worst completion register is ``u_io.slice_cmp_cause[16]``
from ``cmp_data[52]``.

3 ECO
=====

The ECO's log gives the base with the new budgets at +43.9 ps (SS, both
corners loaded), so no input cell is resized:

.. code-block:: text

   eco: base with the new budgets, setup 43.9 ps, hold 18.8 ps at ss
   eco: 190 commit pins in the north strip's mouth, 332 places, 57% used
   eco: setup 36.9 ps, hold 18.8 ps at ss
   eco: setup 215.0 ps, hold 10.1 ps at ff
   eco: added 0 removed 0 resized 0 moved 0 fill_added 0 fill_removed 0 pins_moved 190 instances 20871 changed 0 clock_cells 166 clock_changed 0 flops 1652 flops_changed 0 flops_added 0

The figures against release 1.2 are given below.

===================================== ================ ================
figure                                release 1.2      release 1.3
                                      (952 ps)         (909 ps)
===================================== ================ ================
instances changed                     6 of 19,332      0 of 20,871
clock tree cells changed              0 of 154         0 of 166
flops moved or added                  0 of 1,652       0 of 1,652
commit pins moved                     190              190
nets routed again                     202              190
setup after the ECO (SS, flow)        +8.6 ps          +36.9 ps
hold after the ECO (FF, flow)         +9.8 ps          +10.1 ps
flat setup, ECO revision (SS)         +17.9 ps         +26.2 ps
flat hold, ECO revision (FF)          +4.8 ps          +10.1 ps
slice: anything changed               nothing          nothing
===================================== ================ ================

The flat figures are the project's own check on the ECO revision's
routed netlists of both levels, with the 50% budgets. The budgets of
the ECO configurations are counted on the new bases (417 of 20,871 top
instances, 501 of 25,096 slice instances).

4 Earlier base
==============

On an earlier base of run 62 (third top row there), whose repair kept
no margin on the fault records, the ECO resized four completion input
cells to their SLVT twins (4 of 21,057 instances) and ended at
+11.7 ps, but its flat setup missed by 1.1 ps on ``lsf_record[100]``
into a fault-record register, in the first clean build of run 66. A
fifth top layout of run 62, with the fault-record inputs on plain
buffers and the top's registers 22 ps later, left the ECO with no
input cell for ``cmp_valid[9]`` that met both setup at 50% and hold.
Neither base was used.
