==========================================================
Run 58: comparison with release 1.0 at the ports
==========================================================

1 Harness
=========

The comparison testbench ``compare_tb`` (tests/compare) holds two tops:
the current ``rob`` from rtl/ and a reference top built from the RTL of
one commit. ``make compare`` takes the reference RTL from git with
``git show COMMIT:rtl/FILE``, gives every module and the package the
suffix ``_ref``, and sets ``GROUPS`` in both copies for each group
count, as ``make bench-groups`` does. Both tops take the same inputs,
and the run fails at the first difference with its cycle and port.

The stimulus follows the interface description. Groups are offered at a
random rate with full, partial and empty live masks. Every live
micro-op completes 2 to 8 cycles after its group is accepted, or later
for a share of them, with execution faults on ports 0 to 8, load-store
faults and their records on ports 9 to 11, refetch, and repeats, some in
the same cycle on another port. Bursts of three records a cycle on one
slot fill that slot's drain queue, in one mode with young groups first
so that older records wait in the queue and the macro. Completions of
flushed micro-ops go out up to cycle D+7 and never later. Core resets
of 32 to 40 cycles, register resets of 8 to 12 reg_clk cycles and both
together come at random points of the traffic. A four-phase requester
reads every register (60% of its reads at the fault registers) and
unlisted addresses, and writes ``THROTTLE`` gaps of 0 to 17 with a
random upper byte. Idle data on every port is random.

The values compared in every core_clk cycle from the first release,
a quarter period after the rising edge, are given below.

=============================== ===============================================
value                           compared
=============================== ===============================================
every output port               every bit, also the commit and redirect data
                                that the specification leaves open while their
                                valid bits are low
fault registers                 ``FAULT_INFO``, ``FAULT_LO`` and ``FAULT_HI``
                                from the register port's flops of both tops in
                                every cycle, because a later split can
                                overwrite them before a read reaches them, and
                                through ``reg_rdata`` on every read
=============================== ===============================================

A run also fails on an unknown control output, on a register transfer
without ``reg_ack`` within 400 reg_clk cycles, and on a record of kind
10 taken into a window entry from the fault macro when the macro was
not read. The cases are counted in the slices of the current top and
printed with the seed, the group count and the cycles.

2 Runs
======

``make compare`` runs the 27 lines of tests/compare/runs.txt, nine
settings at each of 120, 96 and 48 groups, each for 1.5 million cycles.
Each simulator run keeps two threads busy, so two run at a time
(``COMPARE_JOBS``). The settings are given below. The seeds are 101 to
109 at 120 groups, 201 to 209 at 96 and 301 to 309 at 48, in the order
of the table.

============= ================================================================
setting       stimulus
============= ================================================================
``base``      15 per mille load-store faults, 5 execution, 5 refetch
``lsu``       60 per mille load-store faults, 20% long completions, bursts
``lsu_only``  200 per mille load-store faults and no other stop
``queue``     full allocation rate, 60% completions up to 300 cycles late,
              frequent young-first bursts
``resets``    30 per mille load-store faults, 300 resets a million cycles
``dense``     400 per mille load-store faults
``full_rate`` full allocation rate, no throttle, young-first bursts
``repeats``   100 per mille load-store faults, 20% repeats, 500 resets a
              million cycles
``workload``  full allocation rate, 1 per mille load-store faults
============= ================================================================

3 Results
=========

The two references are given below. Release 1.1 (c654376) has the same
rtl/ as the current checkout, so its run checks the harness and the
renaming and becomes the reference for the next RTL change. Between
release 1.0 and release 1.1 no difference is expected at the ports,
because the change only leaves out fault macro reads and fault address
loads whose values no port shows.

============================= ======= ============ ============ ===============
reference                     runs    cycles       result       wall time
============================= ======= ============ ============ ===============
release 1.0 (240d4d2)         27      40,500,000   27 pass      982 s
release 1.1 (c654376)         27      40,500,000   27 pass      1,081 s
============================= ======= ============ ============ ===============

The runs were made with ``make compare`` and ``make compare
COMPARE_REF=c654376`` with the harness of commit 5f4f2dc, two at a
time, and each summary (build/compare/REF/summary.txt) ends with the
following line. No run of either reference printed a difference.

::

    all                       40500000  27 of 27 pass

The planted fault of ``make compare-fail`` takes the kind test out of
the fault macro's read enable in a copy of the current RTL, so a record
already in the macro is never read. The comparison stopped at the
following line of run ``lsu_only_120``, with the cause bits of the
redirect unknown, and the window check had counted 34 records taken
from the unread macro. The same line came against both references.

::

    MISMATCH cycle 1273 port flush_redirect: current 1axxe4b00c308f90c512 reference 1a61e4b00c308f90c512

4 Cases made
============

The cases are counted in the current top, and the stimulus depends only
on the seed and on the current top's outputs, so both references saw
the same cases. The totals of the 27 runs at the ports are given below.

================================================== =================
case                                               count
================================================== =================
groups accepted                                    26,298,234
completions                                        163,927,669
commits                                            2,100,667
flushes (load-store stops)                         725,719 (638,626)
completions of flushed micro-ops after the flush   10,735,351
core resets alone                                  1,207
register resets alone                              1,125
both resets together                               1,171
core resets with records in flight                 935
register transfers cut by a reset                  1,094
================================================== =================

The cases in the slices are given below by slot. A group of kind 10
takes its record from one of five places as it enters the window: the
fault macro (the record already written when the group enters), the
macro wrapper's forwarding of a write at the read, the drain queue, a
landing record, or a drop at the entering edge. The landing column
counts entries whose macro read was skipped, which is every landing
entry. Queue-full counts slice cycles with all four entries taken.

==== ======= ======== ========= ======== ======== ==== ======= ======= ======== =====
slot kind 10 from the forwarded from the landing, drop records queue   reads of other
     entries macro    write     queue    read          dropped full    unused   head
                                         skipped               cycles  indices  moves
==== ======= ======== ========= ======== ======== ==== ======= ======= ======== =====
0    93,897  64,602   5,819     13,378   10,091   7    116,910 123,324 870      0
1    93,482  65,629   6,062     11,822   9,963    6    112,999 121,865 862      0
2    94,200  66,626   6,365     11,146   10,058   5    110,850 120,875 861      0
3    93,654  66,812   6,273     10,542   10,021   6    109,392 120,542 889      0
4    93,053  66,573   6,197     10,403   9,873    7    109,043 120,471 882      0
5    93,646  67,198   6,238     10,173   10,033   4    108,290 119,854 869      0
6    92,588  66,511   6,239     9,724    10,110   4    107,993 120,227 924      0
7    92,304  66,539   5,872     9,920    9,967    6    106,202 119,024 878      0
all  746,824 530,490  49,065    87,108   80,116   45   881,679 966,182 7,035    0
==== ======= ======== ========= ======== ======== ==== ======= ======= ======== =====

Every run made records already in the macro in every slot, at least 486
a slot in a run (``workload_48``) and up to 5,184 (``lsu_only_48``).
Each slice took 2,424,631 head steps and about 84,200 fault macro
reads (673,767 in all). The kind of an entering group of kind 10 was
set 1 to 12 cycles before the entering edge 331,438 times and 13 or
more cycles before it 415,386 times, never at the edge itself. Its
record was written to the macro 0 to 12 cycles before the edge 249,596
times. Records landed at window offsets 0, 1 and 2 889,723, 727,905 and
641,773 times.

5 Not run and limits
====================

* No head move other than one step occurred, as the specification
  expects, so the safeguard term of the read enable (design review,
  row P5) is never exercised. A change in that term would pass.
* Only 45 groups entered the window in the edge of their record's drop.
* Both tops start from unknown state and a full reset. A random start
  state, scan shift (``scan_en`` is held low) and netlists were not
  compared.
* Inputs change only a quarter period after the rising edge, and each
  seed gives one phase of reg_clk against core_clk.
* Completions in their group's acceptance cycle, completions of
  flushed micro-ops after D+7, throttle gaps above 17 and the 32-bit
  wrap of ``RETIRED`` and ``FLUSHES`` were not made.
* The harness reads internal names: the fault flops of the register
  port in both tops, and the slices of the current top for the cases.
  A change that renames them must change the harness, and a reference
  whose register port names differ does not elaborate.
* The internal differences between the releases (the fault macro's read
  enable and the window's fault address loads) are not compared, only
  what reaches the ports and the fault registers.
* The figures of rows P1 to P6 of the design review that came from the
  review's own comparison (seven million cycles) were not rebuilt as
  such, and these runs replace them.
