==========================================================
ROB-G96 reorder buffer: interface
==========================================================

1 Overview
==========

This document gives what is seen at the ports and registers of ``rob``.
Field layouts are in the specification, sections 3.2 to 3.4, and the
pipeline in its section 4. Every rule here is stated at the ports, in
core_clk cycles for the core ports and reg_clk cycles for the register
port. A group is identified by its ``alloc_id``. Within a group, slot 0
is the oldest micro-op.

2 Allocation
============

A group is accepted in a cycle in which ``alloc_valid`` and
``alloc_ready`` are high. ``alloc_id`` of that cycle is its index, and
indices are handed out in order, wrapping from ``GROUPS-1`` to 0.
``alloc_ready`` and ``alloc_id`` come from flops and never depend on
``alloc_valid`` in the same cycle. ``alloc_id`` is meaningful only in a
cycle in which ``alloc_ready`` is high.

``alloc_ready`` is low in every cycle in which any of these holds:

* the ROB holds ``GROUPS`` groups, counting a group accepted in the
  previous cycle and a retire decided in the previous cycle;
* the core domain is in reset or has not yet been released;
* a flush hold-off is running (cycles D+1 to D+7 of a split decided in
  cycle D, section 5).

Otherwise it is high. Allocation at full in the cycle of a retire is not
accepted, because ``alloc_ready`` is low in that cycle. The freed index
can be accepted from the next cycle.

3 Completion
============

A completion is ``cmp_valid[i]`` high with its data. It is taken
whenever it is valid. There is no back-pressure. The outcomes where
completions meet on one micro-op or group are given below.

=========================================== =================================================
case                                        outcome
=========================================== =================================================
two or more ports, one micro-op, one cycle  done once; stop kind, cause and record from the
                                            lowest-numbered port with fault or refetch set;
                                            the other ports' records are discarded
a completion of a micro-op already done     ignored
a completion for a slot that is not live,   ignored; no record is queued
or a group that is not allocated
a completion in the cycle in which its      ignored
group is accepted
a completion and a flush in one cycle       a completion of a flushed micro-op is ignored in
                                            every cycle up to D+7; a completion of the
                                            split group or an older one is taken
three records for one slot in one cycle     each is queued while the drain queue has a free
                                            entry, oldest group first; the others are
                                            dropped, and each dropped micro-op stops with
                                            refetch code 1
a record when the drain queue is full       dropped, refetch code 1
fault and refetch both set on one port      fault
=========================================== =================================================

The drain queue of each slot has four entries and writes one record a
cycle. A dropped record always belongs to a group younger than a record
of the same slot kept in the same cycle, because the oldest record that
lands in a cycle always finds an entry. That older group then stops
with a load-store cause and is split first, so the dropped micro-op is
flushed and refetch code 1 is never seen at the ports.

4 Retire and commit
===================

The oldest group retires when every live slot is done and no slot
stops. Its commit is at the ports 5 cycles after its last completion
was at its port, if it was the oldest group by then. Otherwise it
commits in the cycle after the older group's commit at the earliest.
One group commits per cycle at most.

A group stops at the oldest slot k that is done with a stop kind, once
every slot older than k is done. The slots older than k commit, with
``commit_mask`` holding their live bits, and in the same cycle
``flush_valid`` is high with the redirect of slot k. A split at slot 0
gives ``commit_mask`` zero with ``flush_valid`` high. Every younger
group and every younger slot of the split group is flushed and never
commits. After a flush the ROB is empty, and the next group accepted
gets the index after the split group.

The throttle gap (register ``THROTTLE``) holds the next retire for that
many cycles after each retire decision, whole, split or of a group
without live slots. The core domain's release counts as a retire
decided 3 cycles before the first cycle in which ``alloc_ready`` is
high. A throttle write while groups retire applies from the cycle after
the core domain performs it. The gap count already running is compared
with the new value.

5 Flush timing
==============

For a split decided in cycle D the redirect is at the port in cycle
D+3. ``alloc_ready`` is low from D+1 to D+7. A group accepted in cycle
D is discarded without a commit. Completions of flushed micro-ops are
ignored up to cycle D+7. From cycle D+8 the execution units must not
present completions of flushed micro-ops.

6 Register port
===============

6.1 Handshake
-------------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them stable while ``reg_req`` is high. The
block raises ``reg_ack`` once the access is performed, with
``reg_rdata`` valid for a read while ``reg_ack`` is high. The requester
then lowers ``reg_req``, and the block lowers ``reg_ack`` after it. A
new request may be raised once ``reg_ack`` is low. Each access is
performed exactly once. ``reg_ack`` rises at most 6 reg_clk cycles
after ``reg_req`` rises, or after the core domain's release, and falls
at most 2 reg_clk cycles after ``reg_req`` falls.

6.2 Registers
-------------

The registers are given below. Addresses are word indices on
``reg_addr``. Unlisted addresses read zero, and writes to them and to
read-only registers are ignored, and so are the bits of a write that
lie outside a register's fields. The fault registers hold the last
split since the core reset.

========= ============== ==== =================================================
address   name           type fields
========= ============== ==== =================================================
0         ``STATUS``     RO   7:0 occupancy in groups; 8 empty; 9 full;
                              23:16 ``GROUPS``
1         ``THROTTLE``   RW   7:0 gap in cycles, reset 0
2         ``POINTERS``   RO   6:0 head; 7 head phase; 14:8 tail; 15 tail phase
3         ``RETIRED``    RO   31:0 retire decisions (whole, split or without
                              live slots), wrapping
4         ``FLUSHES``    RO   31:0 splits, wrapping
5         ``FAULT_INFO`` RO   9:0 cause; 14:12 slot; 22:16 group; 31 a split has
                              happened
6         ``FAULT_LO``   RO   31:0 fault address bits 31:0
7         ``FAULT_HI``   RO   23:0 fault address bits 55:32
========= ============== ==== =================================================

The fault address is the record's address for a load-store stop and
zero for any other stop. Every register is reset by the core reset.

6.3 Resets
----------

The outcomes of the register port around the resets are given below.

=============================================== ==================================================
case                                            outcome
=============================================== ==================================================
request raised while the core domain is in      held; performed once the core domain is released,
reset                                           then acknowledged
core reset during a request, before             the request is performed after the reset ends;
``reg_ack``                                     a write to ``THROTTLE`` performed before the reset
                                                is cleared by it. Where ``rst_n`` falls less than
                                                3 reg_clk cycles before ``reg_ack`` rises, the
                                                access may instead end as in the next row.
core reset while ``reg_ack`` is high            ``reg_ack`` falls within 4 reg_clk cycles of
                                                ``rst_n`` falling; the handshake ends when the
                                                requester lowers ``reg_req``
reg_clk reset at any point                      ``reg_ack`` low; the request is forgotten; a write
                                                not yet performed is not performed
request in the first cycle after either reset   performed normally
=============================================== ==================================================

7 Resets
========

``rst_n`` and ``reg_rst_n`` are asynchronous inputs, low active, each
synchronized inside. Each must be held low for its minimum length: 32
core_clk cycles for ``rst_n`` and 8 reg_clk cycles for ``reg_rst_n``,
with the clocks running.

The core domain's outputs are low from the fifth cycle after the cycle
in which ``rst_n`` falls (the sixth where it falls at an edge), and
until then the block works normally. The core domain is released 8
cycles after the cycle in which ``rst_n`` rises (9 where it rises at an
edge), and ``alloc_ready`` is first high then. Completions presented
while the core domain is in reset or before its release are ignored.
The register port's outputs are low while the reg_clk domain is in
reset. The commit and redirect data fields are unspecified while their
valid bits are low.

8 Scan
======

In the ``shift`` mode ``scan_en`` is high and each chain shifts one bit
a clock from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 15 and 16
to 18 shift on ``clk``, and chain 19 on ``reg_clk``. The chain lengths
are listed in the integration notes. ``scan_en`` is low in functional
operation.
