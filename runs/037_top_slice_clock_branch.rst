==========================================================
Run 37: slice clock branch on the slice's final views
==========================================================

1 Cause
=======

In run 34 the slice clock pins were at 395.3 ps mean (383.4 to 410.9) at
SS, against 370 to 390 ps. The slice's routed registers sit 233.6 to
255.2 ps (mean 242.7) behind the pin, so its registers reached up to
666 ps, past the 640 ps limit on insertion, and the flat spread was
66 ps. Two things caused the miss:

* Design repair after the tree buffered and resized cells on the branch
  after it had been balanced, which left the far leaves (``u_slice_0``
  and ``u_slice_1``) 27 ps late.
* The branch and the top's registers were moved in steps of one
  ``BUFx4f`` (about 21 ps), so the aim could be missed by half a step.

2 Fix
=====

* The branch and every clock delay cell are set dont-touch before repair,
  and the leaves are evened out once more after repair.
* Delay is put in as a mix of ``BUFx4f`` (RVT, about 21 ps) and
  ``BUFx6f`` (LVT, about 16 ps) cells, planned at each step from the delay
  that each kind last added, which lands within a few picoseconds.
* The slice pins are aimed at 373 ps and the top's registers 6 ps ahead
  of the slice registers' mean, because the slice's registers reach
  further behind their mean (12.5 ps) than the top's do (8 ps), and the
  flat insertion must stay within 640 ps.

3 Result
========

The figures are at SS on estimated wires, after the clock tree stage on
the placement of run 39. The flat figures set each slice's registers at
its pin's arrival plus the slice's own insertion range.

================================= ================ ================
figure                            run 34           run 37
================================= ================ ================
slice clock pins, mean (ps)       395.3            372.4
slice clock pins, range (ps)      383.4 to 410.9   370.3 to 377.4
top registers, mean (ps)          607.2            614.9
top registers, range (ps)         600.4 to 615.6   611.7 to 619.9
flat range (ps)                   600.4 to 666.1   603.9 to 632.6
flat skew (ps)                    65.7             28.7
================================= ================ ================

At FF the slice pins are at 199.8 to 210.1 ps and the top's registers at
336.8 to 351.2 ps. With the slice's 126.8 to 141.1 ps behind the pin the
flat range at FF is 326.6 to 351.2 ps (24.6 ps). The flat figures are estimates from the stage's
report. The project's own flat clock script was not run on this layout.
