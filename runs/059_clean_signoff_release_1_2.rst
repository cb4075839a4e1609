==========================================================
Run 59: make signoff of release 1.2 from a clean checkout
==========================================================

1 Run
=====

``make signoff SIGNOFF_RECORD=--record`` ran from a clean checkout of
commit 1233317 with an empty build folder, on a machine that also ran
CI, the release runs of run 60 and the formal checks of run 61. It
rebuilt both levels to GDS, both ECOs, the whole sign-off of the four
configurations, the routed and ECO proofs and the project's own checks,
in 2 hours 57 minutes. The layouts and the own checks repeat those of run 57
exactly, at four threads.

2 Verdicts
==========

The verdicts of the whole runs are given below.

================= ===================================================
configuration     verdict
================= ===================================================
``rob_slice``     OPEN: 27 passed, mutants open
``rob``           FAIL: 27 passed, mutants failed, levels open
``rob_slice_eco`` OPEN: 28 passed, mutants open
``rob_eco``       FAIL: 28 passed, mutants failed, levels open
================= ===================================================

The tops fail on one item of the mutant check alone. The testbench's
window-entry phase catches the three control survivors of the fault
read that release 1.1 left, so the top's control share is 70% (14 of
20, one more proved equivalent) and passes. The pending row that had
listed the failing control share was still in the checkout, and
sign-off fails a row with nothing left under it:

.. code-block:: text

   FAIL  mutants      1 of 3 items passed, 4387 s
           fail pending/control: nothing fails under the pending row rob:mutants:control: remove the row
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

The row was removed in commit bc3d612, and CI passed on that commit in
a fresh clone with an empty HOME (48 minutes, two jobs at a time). The
share of the whole draw, 73.3% at both levels, is the open item.

3 Figures
=========

The figures of release 1.2 against release 1.1 (run 55) are given below.

=================================== ============== ==============
figure                              release 1.1    release 1.2
=================================== ============== ==============
slice power                         22.053 mW      22.003 mW
top power, base                     189.15 mW      187.29 mW
top power, ECO                      189.37 mW      187.51 mW
slice setup / hold                  +28.5 / +9.1   +27.9 / +7.6
top setup / hold                    +28.8 / +9.7   +49.4 / +9.8
ECO top setup / hold                +13.4 / +9.7   +8.6 / +9.8
slice mean insertion, skew          235.9, 20.9    217.3, 25.4
top mean insertion, skew            574.3, 32.6    590.3, 31.6
IR drop, top VDD / VSS              1.76 / 1.37%   1.76 / 1.37%
IR drop, slice                      0.93%          0.93%
coverage, top lines / branches      100 / 99.4%    100 / 99.4%
mutants, slice all / control        73.3 / 80%     73.3 / 80%
mutants, top all / control          73.3 / 55%     73.3 / 70%
=================================== ============== ==============

Slack is in ps at SS for setup and at SS and FF for hold, and insertion
and skew are sign-off's clock figures in ps at SS. Every other check of
the four whole runs passed, as in release 1.1.

The ECO top's setup fell from +13.4 to +8.6 ps, on a completion input
path at the ECO's 50% budget, and stays above zero. The project's own
checks gave the figures of run 57 again: SLVT 10.7% at the slice, 3.0%
at the top (3.1% in the ECO revision) and 10.1% over all cells; flat
setup +52.8 ps (ECO +17.9 ps), flat hold at FF +7.5 ps (ECO +4.8 ps),
the loop +131.9 ps, flat insertion 614.6 ps and skew 47.9 ps at SS;
scan shift through every chain, four-state reset, the ECO's port
budgets at 50% and the routed and ECO netlists proved equal to the
RTL, with every check's bad input failing as it must.

