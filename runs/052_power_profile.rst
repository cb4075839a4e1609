==========================================================
Run 52: power profile of release 1.0 and the slice's two loads
==========================================================

1 Profile
=========

The power of release 1.0 was split by kind and by unit from the power
reports of run 50 (typical corner, the testbench's workload) with
scripts/power_profile.py. The full tables are in runs/052, written by
that script. Anonymous logic is counted with the unit that holds most
of the registers, macros and ports in its fan-out, so decode logic that
several units share goes mostly to the slot status and its 1,440 flops.
Every register-file figure rests on a typical-only abstract model and
is an estimate.

The slice's 24.81 mW splits as given below.

================================= ======= =====================================
kind                              mW      note
================================= ======= =====================================
fixed 6 mW a register file        12.000  added by sign-off, not switched
register-file reads (``rclk``)    5.029   2.515 payload, 2.515 fault
register-file writes (``wclk``)   2.547   2.515 payload, 0.033 fault
combinational logic               2.990   mostly the completion decode
flops                             0.934
clock tree                        0.828
register-file leakage             0.258
clock gates                       0.203
other                             0.024
================================= ======= =====================================

At the top, the eight slices take 198.50 mW and the top's own cells
13.42 mW (logic 9.35, flops 2.80, clock tree 1.24). Of the top's own
power, the port strips and broadcast repeaters (``u_io``) take
11.61 mW. The nets from the top's cells to the slice pins switch
1.96 mW, of which the completion bundle takes 1.36 mW and the allocation
bundle 0.51 mW. The workload has no fault and no split, and its idle
completion and allocation fields toggle at 0.4 to 0.5 a bit a cycle.

2 Changes chosen
================

The fixed 12 mW a slice, the payload reads and writes, and leakage
(0.07 mW of cells) cannot be moved, so threshold swaps were not tried.
Two loads had no output that used them.

* The fault register file was read at every head step (2.515 mW),
  although a record can only be in it for a group of kind 10, and the
  workload has none. The read now needs kind 10 of the entering group
  (specification section 5.3).
* The window loaded a 56-bit fault address into each of its three
  entries at every step. It now loads it only for kind 10 or from a
  landing record.

Holding the completion strip at the top while a port is idle would also
cut the decode logic of every slice and the top's completion bundle. It
was kept as the next step, because the two slice changes reached both
goals.

3 Result
========

The changed slice was built and run through the sign-off's power,
slack and clock checks alone (build of commit bc6a24d). The table below
compares it with run 50.

================================= ========= =========
figure                            run 50    run 52
================================= ========= =========
slice power (mW)                  24.813    22.074
register-file reads (mW)          5.029     2.547
flops (mW)                        0.934     0.750
clock tree (mW)                   0.828     0.632
combinational logic (mW)          2.990     3.096
setup slack at SS (ps)            +28.8     +34.1
hold slack (ps)                   +9.8      +9.1
synthesized cells                 18,477    18,482
================================= ========= =========

The goal of 22.8 mW a slice is met with 0.73 mW to spare. With the
top's own 13.42 mW the block would draw about 190.0 mW against the goal
of 195.0 mW. Every testbench run passed on the changed RTL. The top was
not run here, and its first build with this slice stopped in its clock
stage (run 53).
