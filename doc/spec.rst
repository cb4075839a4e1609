==========================================================
ROB-G96 packed-group reorder buffer: specification
==========================================================

1 Design
========

The block is the reorder buffer of one server core. It holds up to
``GROUPS`` groups of up to eight micro-ops in program order. Rename
allocates one group per cycle, twelve completion ports mark micro-ops
done, and the retire unit commits one group per cycle or splits it at
its oldest stopping micro-op and flushes every younger group. The block
is built in ASAP7 for 1.10 GHz (909 ps) at the SS corner (0.63 V,
100 C) with 5% OCV, and hold is also closed at FF.

Releases up to 1.2 were closed at 1.05 GHz (952 ps). The RTL,
floorplan, outlines, clocks, modes, port names and every other target
are the same at both grades. Every port budget is a share of the
period, while uncertainty, hold, insertion delay and skew limits are
absolute, so a layout that closes at 909 ps also meets every timing
target at 952 ps. The power goals (22.8 mW a slice, 195.0 mW for the
block) stay in mW at the faster grade, because the register files count
at a fixed 6 mW each whatever the clock.

Storage is split by slot position. Eight identical slot slices
(``rob_slice``, instances ``u_slice_0`` to ``u_slice_7``) each hold one
slot of every group. Slice s holds slot s. The top (``rob``) holds the
pointers, the retire unit, the flush-mask generator, the register port
and the input and output strips. The slice is hardened once and placed
eight times.

``GROUPS`` is set in ``rob_pkg`` to 120 (planned 96, accepted 48 to
120), as section 10 derives.
Pointers wrap explicitly at ``GROUPS`` and carry a phase bit, as in
"Non-Power-of-Two FIFO Design: Explicit Wraparound and Exact Capacity
(FIFO Series, Part 8)", section "Explicit wraparound". Group indices are
7 bits wide for every accepted ``GROUPS``. The phase bit stays inside
the top. Full is equal indices with unequal phases, and empty is equal
indices with equal phases, as in "The Synchronous FIFO Contract and Its
Invariants", section "Full and empty".

2 Units
=======

The units of the slice are listed below.

=================== =========================================================
unit                function
=================== =========================================================
``rob_slot_status`` per-group flops of the slot: valid, live, done, stop
                    kind and execution cause
``rob_window``      the three oldest groups as the slice sees them, with the
                    slot's status, payload fields and fault record, kept
                    current by forwarding
``rob_fault_drain`` four-entry drain queue of fault records into the fault
                    macro
``rob_sram_128x64`` wrapper of ``fakeregfile_128x64``, used twice (payload
                    word, fault record)
``rob_clock_gate``  wrapper of the ICG cell
``rob_sync``        wrapper of the two-flop synchronizer
=================== =========================================================

The units of the top are listed below.

=================== =========================================================
unit                function
=================== =========================================================
``rob_pointers``    head and tail with phase bits, occupancy, ``alloc_ready``
                    and ``alloc_id`` flops, flush hold-off
``rob_retire``      next-head selection, whole-group commit or split at the
                    oldest stopping slot, commit and redirect assembly
``rob_flush_mask``  the ``GROUPS``-bit mask of groups younger than the split
``rob_regport``     register port, its crossing, throttle and status
                    registers
``rob_io``          input strips, output registers, reset synchronizers and
                    reset pipeline
=================== =========================================================

3 Ports of the top
==================

3.1 Port list
-------------

The ports of ``rob`` are listed below. Every input is registered in a
strip beside its pins before it is used, and every output comes from a
register. There are two exceptions. ``alloc_valid`` also passes one
gate into the tail, ``alloc_id`` and ``alloc_ready`` flops, because the
handshake must step them in the cycle of the transfer. ``cmp_valid[9]``
to ``cmp_valid[11]`` and their fault bits also go from the pins straight
into the enables of the fault-record strip's clock gates. Budgets are
the external share of the period, counted from the mean clock arrival
at the port registers. In the shift mode ``clk`` carries scan_clk and
``reg_clk`` carries scan_reg_clk.

===================== ===== ======= =========== ======== ==========================
port                  dir   width   clock       budget   edge
===================== ===== ======= =========== ======== ==========================
``clk``               in    1       core_clk             west
``rst_n``             in    1       async                west
``alloc_valid``       in    1       core_clk    45%      west, north half
``alloc_data``        in    512     core_clk    45%      west, north half
``alloc_ready``       out   1       core_clk    45%      west, north half
``alloc_id``          out   7       core_clk    45%      west, north half
``cmp_valid``         in    12      core_clk    40%      south
``cmp_data``          in    216     core_clk    40%      south
``lsf_record``        in    192     core_clk    50%      both notch edges
``commit_mask``       out   8       core_clk    40%      north end of west leg
``commit_checkpoint`` out   6       core_clk    40%      north end of west leg
``commit_mapping``    out   176     core_clk    40%      north end of west leg
``flush_valid``       out   1       core_clk    45%      north end of west leg
``flush_redirect``    out   80      core_clk    45%      north end of west leg
``reg_clk``           in    1       reg_clk              west, south half
``reg_rst_n``         in    1       async                west, south half
``reg_req``           in    1       reg_clk     40%      west, south half
``reg_write``         in    1       reg_clk     40%      west, south half
``reg_addr``          in    4       reg_clk     40%      west, south half
``reg_wdata``         in    32      reg_clk     40%      west, south half
``reg_ack``           out   1       reg_clk     40%      west, south half
``reg_rdata``         out   32      reg_clk     40%      west, south half
``scan_en``           in    1       shift                west
``scan_in``           in    20      shift                west
``scan_out``          out   20      shift                west
===================== ===== ======= =========== ======== ==========================

3.2 Allocation fields
---------------------

``alloc_data`` holds eight payloads and the group header. Payload s
occupies bits ``52s+51`` to ``52s``. The header occupies bits 511 to
416. Header bit h is ``alloc_data[416+h]``.

The payload fields are given below. The block reads only the mapping
and the PC offset. The other bits are stored with the group and never
interpreted.

========= ========== ============================================
bits      field      meaning
========= ========== ============================================
21:0      mapping    register mapping, returned at commit
29:22     pc_offset  byte offset of the micro-op from the PC base
51:30     stored     kept with the group, not read
========= ========== ============================================

The header fields are given below.

========= ========== ============================================
bits      field      meaning
========= ========== ============================================
63:0      pc_base    PC of the group
71:64     live       valid-slot mask, bit s for slot s
77:72     checkpoint rename checkpoint, returned at commit and flush
95:78     stored     kept with the group, not read
========= ========== ============================================

Slice s stores payload s and header bits ``12s+11`` to ``12s`` in one
64-bit word, with the payload in bits 51 to 0 and the header share in
bits 63 to 52. Slice s also receives live bit s. A group whose live
mask is zero is accepted and retires without a commit.

3.3 Completion fields
---------------------

Completion port i (0 to 11) is ``cmp_valid[i]`` with
``cmp_data[18i+17:18i]``. Its fields are given below.

========= ========== ============================================
bits      field      meaning
========= ========== ============================================
6:0       group      group index, as given by ``alloc_id``
9:7       slot       slot of the micro-op in its group
10        fault      the micro-op faulted
11        refetch    the micro-op must be fetched again
17:12     cause      execution fault cause, read when fault is set
========= ========== ============================================

Fault record port j (0 to 2) is ``lsf_record[64j+63:64j]``. It belongs
to completion port 9+j and is read only in a cycle in which that port is
valid with its fault bit set. A fault on ports 9 to 11 takes its cause
from the record, so the cause field of those three ports is never read. Its fields are given below.

========= ========== ============================================
bits      field      meaning
========= ========== ============================================
55:0      address    faulting virtual address
63:56     cause      load-store fault cause
========= ========== ============================================

3.4 Commit and redirect fields
------------------------------

A group retires in one cycle. ``commit_mask`` has bit s set for each
live slot that commits. ``commit_mapping[22s+21:22s]`` is the mapping of
slot s and is meaningful where its mask bit is set.
``commit_checkpoint`` is the group's checkpoint. In a cycle with no
commit the mask is zero and the other commit fields are unspecified.

``flush_valid`` is high for one cycle for each split. The redirect
fields are given below.

========= ========== ==================================================
bits      field      meaning
========= ========== ==================================================
63:0      pc         ``pc_base + pc_offset`` of the stopping micro-op,
                     modulo 2^64
73:64     cause      stop cause, encoded as in the next table
79:74     checkpoint the group's checkpoint
========= ========== ==================================================

The stop cause has a kind in bits 9 and 8 and a code in bits 7 to 0,
as given below.

===== ============= ================================================
kind  meaning       code
===== ============= ================================================
01    execution     completion cause in bits 5 to 0, bits 7 and 6 zero
10    load-store    record cause
11    refetch       0 for a completion's refetch bit, 1 for a dropped
                    record
===== ============= ================================================

3.5 Scan ports
--------------

``scan_in[i]`` and ``scan_out[i]`` are chain i. Chains 0 to 15 run
through the slices, two a slice (chain ``2s`` and ``2s+1`` in
``u_slice_s``). Chains 16 to 18 hold the top's core_clk registers and
chain 19 its reg_clk registers. No chain mixes clocks. In the RTL
``scan_out`` is tied low and the chains are stitched after placement.

4 Pipeline
==========

4.1 Cycle numbering
-------------------

Cycle n is the clock period that ends with edge n+1. A value that is
at a port in cycle n is captured at edge n+1. Every latency below counts
from the cycle in which the input is at its port to the cycle in which
the result is at its port.

4.2 Allocation
--------------

A group is accepted in a cycle in which ``alloc_valid`` and
``alloc_ready`` are both high, and gets index ``alloc_id`` of that
cycle. The stages are given below, for a group accepted in cycle a.

======= =============================================================
edge    action
======= =============================================================
a+1     data in the allocation strip, tail and ``alloc_id`` step
a+2     payload word written into each slice's payload macro, the
        slot's status written (valid, live, not done), and the
        group forwarded into a window entry of the same index
======= =============================================================

``alloc_ready`` is a flop. It is high in cycle t+1 when all of the
following hold at edge t+1: the core domain has left reset, no flush
hold-off is running, no split was decided in cycle t, and the ROB would
hold fewer than ``GROUPS`` groups after counting the group accepted in
cycle t. A retire frees its group for this count from the edge after
its decision, so ``alloc_ready`` rises in the cycle after a retire
decision at the earliest. The capacity is exactly ``GROUPS`` groups.

4.3 Completion to commit
------------------------

The stages from a completion at the port in cycle c are given below.

======= =============================================================
edge    action
======= =============================================================
c+1     completion in the south strip; the top decodes the slot into
        one valid bit a slice
c+2     slot status written in the slice; the window entry of that
        group updated in the same edge, and its summary registered at
        the slice boundary
c+3     the top's retire decision (cycle c+2) registered: head,
        retire group, split slot
c+4     each slice registers the retiring entry's mapping, header
        share, PC offset, cause and address at its boundary
c+5     commit and redirect output registers; at the ports in cycle
        c+5
======= =============================================================

Completion to commit is 5 cycles without contention (limit 6). The
measured figure ``completion_to_commit_cycles`` is the number of cycles
from the last completion of a group at its port to the group's commit
at the commit port, where the group is the oldest in the ROB and no
throttle is set.

4.4 Fault to redirect
---------------------

A split is decided in the cycle D in which the oldest group is known to
stop, which is the later of the cycle in which its window entry shows
the stop (two cycles after the stopping completion is at the port) and
the cycle in which it becomes the head. ``flush_valid`` and the
redirect are at the port in cycle D+3, in the same cycle as the commit
of the slots before the stop. The figure ``fault_to_redirect_cycles``
is the number of cycles from the later of the stopping completion at
its port and the last completion of an older slot of that group at its
port, to ``flush_valid`` at the port, where the group is the oldest in
the ROB. It is 5 (limit 5). When the stop is already known, the
redirect leaves 3 cycles after the group becomes the head.

No record waits for the drain queue before a split: records are
forwarded into the window on arrival and from the queue as a group
enters the window (section 5.4).

4.5 Retire rate
---------------

One group retires per cycle at most. With a group offered every cycle,
completions returning within the window, no stops and no throttle, the
ROB retires 1000 groups in every 1000 consecutive steady-state cycles
(figure ``retired_groups_per_kcycle``, limit at least 1000).

5 Slice
=======

5.1 Slot status
---------------

Each slice keeps, for every group index, the flops given below.

========= =====================================================
flop      meaning
========= =====================================================
valid     the group is allocated
live      the slot holds a micro-op (live bit s of the header)
done      the micro-op completed
kind      stop kind (section 3.4), 00 while no stop
ecause    execution cause, 6 bits
========= =====================================================

A slot is ready when it is valid and either not live or done. It stops
when it is valid, done and its kind is not 00.

5.2 Completion rules
--------------------

Completion port i hits slice s when it is valid and its slot field is
s. A hit sets done and the stop kind in the same edge, at edge c+2.
These rules decide what a hit does.

* A hit on a slot that is not valid or not live, or that is already
  done, changes nothing and queues no record.
* Where several ports hit the same micro-op in one cycle, done is set
  once. The stop kind and cause come from the lowest-numbered hitting
  port that has fault or refetch set. Only that port's record, if it
  has one, is queued.
* Fault set on ports 0 to 8 gives kind 01 with the port's cause. Fault
  set on ports 9 to 11 gives kind 10, and the record is queued. Refetch
  without fault gives kind 11 with code 0. Fault wins over refetch.
* A record that finds no free entry in the drain queue is dropped, and
  its micro-op is done with kind 11 and code 1. Where more records
  arrive in one cycle than there are free entries, those of the oldest
  groups (counted from the slice's head) are queued.
* A completion for a group whose flush-mask bit is set in that cycle
  changes nothing.

5.3 Window
----------

The slice registers the top's head once at its input, as ``h``. The
window holds the groups at offsets 0, 1 and 2 from its base, which
follows ``h`` one edge later, so the window that the top sees was
selected by the top's head of two cycles before. Each entry holds the
group's valid, live, done, kind and 8-bit code, the 56-bit fault
address, the mapping, the PC offset and the header share. When the base
steps, entries 0 and 1 take entries 1 and 2, and entry 2 takes the group
at the new base plus 2: its status from the status flops, its word from
the payload macro, and its record from the fault macro.

The payload macro is read at ``(head + 2) mod GROUPS``, from the top's
head before the slice register, in each cycle in which ``head`` differs
from ``h``, so that the word of the group that enters at the next edge
is on the macro outputs. The fault macro is read at the same address
and in the same cycles, but only when the group at ``(h + 3) mod
GROUPS`` has kind 10 in that cycle, or when ``head`` differs from
``h + 1``. Because the head steps by one group, ``(h + 3) mod GROUPS``
is the read address. A record is written to the macro at edge c+4 at
the earliest, while its group has kind 10 from edge c+2 on (section
5.4), so a group without kind 10 in the read cycle has no record in the
macro of its own (the word may still hold a previous occupant's record,
which is never read). Its record reaches the entry later from the
landing register or the drain queue (steps 2 and 3 below). The head
moves by exactly one group while the slice is out of reset, so the term
for any other move is a safeguard that no allowed input reaches. Forwarding keeps every entry
current. The sources are taken in the priority order below.

1. An allocation written at this edge to the entry's group.
2. A completion or record that hits the entry's group at this edge.
3. For a group with a load-store stop, a record of that group in the
   drain queue, including the one being written at this edge.
4. The entry's own content, or, for the entering entry, the status
   flops and the macro outputs. The macro wrapper returns new data for
   a read and a write of one word at one edge.

The fault address of an entry is loaded only when a record hits the
entry's group, or when the entry takes a group of kind 10 as the window
steps. In any other entry the address is left as it was, and it is
never read, because the fault address registers take the split slot's
address under kind 10 alone ("ROB-G96 reorder buffer: interface",
section 6.2).

Each entry's summary (valid, ready, stop) is registered at the slice
boundary. These nine bits are the slice's part of the next-head loop.

5.4 Drain queue
---------------

The drain queue has four entries of group index and record. A record
that hits the slice at edge c+2 first lands in a register, so that its
ranking starts from flops. The landed records are ranked in cycle c+2
and the kept ones enter the queue at edge c+3. The rules below decide
which records are kept, and the reference model follows them cycle by
cycle.

* The free entries in cycle c+2 are the empty entries plus the entry
  written to the macro in that cycle. An entry killed in that cycle is
  free from the next cycle.
* The landed records compete oldest group first, with age counted from
  ``h``. Records beyond the free count are dropped.
* A record of a group that is cleared at edge c+3 does not compete. A
  record of a flushed group may take an entry, which is then left empty.
* Entries are written to the macro in arrival order, one a cycle.
  Records that arrive together are written oldest group first.

At edge c+2 the stopping micro-op is done with kind 10. At edge c+3 a
dropped record changes it to kind 11 with code 1, and a kept record's
cause and address reach the window. The slice registers its retire
outputs at edge c+4 at the earliest, so the change is never seen at the
ports, and ready and stop are exact from edge c+2.

An entry is killed when its group is cleared by retire or its
flush-mask bit is set. A record in the landing register or the queue is
the requirement's record-pending state. Because step 3 of section 5.3
takes it from the queue, the retire unit never sees a stopping slot
without its record, and never splits at or commits beyond a slot whose
record is pending. No split waits for the macro write.

5.5 Retire and flush in the slice
---------------------------------

When ``h`` steps from g to g+1, group g has retired. The window steps
past g at the next edge, and at that edge g's valid flop is cleared and
its drain-queue entries are killed. With a full ROB the freed index can
be allocated again at that same edge, and the allocation wins over the
clear. When ``flush_valid`` reaches the slice, every group whose mask
bit is set is cleared in the status flops and the window, and its
drain-queue entries are killed. Only valid is cleared. The other status
fields are written again at allocation.

In the cycle after a retire decision the top sends ``retire_valid`` and
``retire_group``. The slice selects the window entry of that group and
registers its live bit, mapping, header share, PC offset, cause and
address at its boundary.

5.6 Slice ports
---------------

The ports of ``rob_slice`` are listed below. Widths use ``GROUPS`` and
the package's sizes.

=================== ===== =========== =============================================
port                dir   width       meaning
=================== ===== =========== =============================================
``clk``             in    1           core clock
``rst_n``           in    1           reset from the top's reset pipeline,
                                      synchronous, low active
``scan_en``         in    1           scan enable
``scan_in``         in    2           scan chain inputs
``scan_out``        out   2           scan chain outputs
``alloc_valid``     in    1           write group ``alloc_index`` at this edge
``alloc_index``     in    7           group index
``alloc_live``      in    1           live bit of this slot
``alloc_word``      in    64          header share (63:52) and payload (51:0)
``cmp_valid``       in    12          port i hits this slot
``cmp_group``       in    12 x 7      group of port i
``cmp_fault``       in    12          fault bit of port i
``cmp_refetch``     in    12          refetch bit of port i
``cmp_cause``       in    9 x 6       cause of ports 0 to 8
``lsf_record``      in    3 x 64      records of ports 9 to 11
``head``            in    7           top's head register
``flush_valid``     in    1           flush mask is valid in this cycle
``flush_mask``      in    GROUPS      groups to clear
``retire_valid``    in    1           a group retired in the previous cycle
``retire_group``    in    7           index of that group
``win_valid``       out   3           summary, offsets 0 to 2
``win_ready``       out   3           summary, offsets 0 to 2
``win_stop``        out   3           summary, offsets 0 to 2
``out_live``        out   1           retiring slot is live
``out_mapping``     out   22          retiring slot's mapping
``out_share``       out   12          retiring group's header share
``out_pc_offset``   out   8           retiring slot's PC offset
``out_cause``       out   10          retiring slot's stop cause, meaningful only
                                      for a slot that stops
``out_address``     out   56          retiring slot's fault address, meaningful
                                      only for a slot that stops with kind 10
``rst_done``        out   1           the slice has left reset
=================== ===== =========== =============================================

Every output comes from a register. The inputs from the top come from
top registers and are used in the cycle in which they arrive, except
``head``, which is registered as ``h`` and also drives the macros' read
address. ``cmp_valid`` passes one gate after the top's strip register,
where the slot field is decoded into one bit a slice.

The header share bits that the top never reads (slice 5 bits 11 to 4,
slice 6 bits 11 to 6, and all of slice 7) still have their window and
output flops, because the slice is one hardened block placed eight
times.

6 Top
=====

6.1 Next-head loop
------------------

The top sees each slice's window two cycles after the head that
selected it, so it reads the entry at offset ``r``, the number of
groups retired in the two previous cycles. For that entry it forms, over
the eight slots, the group's valid (every slice valid), each slot's
ready and stop, and finds k, the lowest slot that is not ready or
stops. The decision in that cycle is given below.

==================================== ===================================
condition                            decision
==================================== ===================================
ROB empty, group not valid, throttle no retire
gap not reached, or hold-off running
no slot k                            whole-group commit
slot k stops                         split at k
slot k not ready                     no retire
==================================== ===================================

A retire steps the head. A split also sets the tail to the new head at
edge D+2, from the registered decision, so the ROB is empty after it,
and discards a group accepted in the decision cycle, which is never
written to a slice. In cycle D+1 the tail may still show that group, so
``POINTERS`` and ``STATUS`` read in that cycle can show it, and its
index may be in the flush mask, where it clears nothing. The fill level
and the throttle enter the loop through one registered allow bit, and
the flush hold-off does not enter it, because the ROB is empty while the
hold-off runs. The loop runs from the window summary registers of the
farthest slice, around the inner corner, through the offset select, the
ready test over eight slots, the priority encode and the split
decision, into the head, tail, ``alloc_ready`` and retire-history
registers. Its budget is given below.

============================================ ======
item                                         ps
============================================ ======
window register clock to output              80
wire from the farthest slice, buffered       120
retire logic, at most 9 gate levels          360
head register setup and setup uncertainty    55
OCV on data and unshared clock paths         60
local skew between window and head registers 30
margin                                       204
period                                       909
============================================ ======

The redirect PC add, the flush-mask range decode and the commit data
are kept out of the loop.

6.2 Commit and redirect assembly
--------------------------------

In cycle D+2 the top takes the slices' registered outputs. The commit
mask is each slice's live bit for the slots below the split slot (all
slots for a whole commit). The checkpoint is bits 5 to 0 of slice 6's
header share, and the PC base is assembled from slices 0 to 5. For a
split, the redirect PC is the PC base plus the split slot's PC offset,
and the cause and address are the split slot's. All are registered in
the output registers at edge D+3.

6.3 Flush
---------

A split at group G sends, in cycle D+2, a mask with the bit of every
group from G+1 up to the old tail (excluded) set. Groups accepted from
cycle D onward are discarded: they step no tail and write no slice.
``alloc_ready`` is low from cycle D+1 to cycle D+7 and may rise in
cycle D+8. Completions of flushed micro-ops may still be presented up
to cycle D+7, four cycles after ``flush_valid`` is at the port, and
are ignored. A completion presented later for a flushed micro-op is
outside this specification.

6.4 Throttle
------------

The throttle register sets a gap of 0 to 255 cycles. After each retire,
no group retires until that many cycles have passed. A gap of 0 is off.
A write takes effect in the cycle after the core domain performs it.

7 Register port
===============

The register port is a four-phase request and acknowledge on
``reg_clk``. The requester raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` and holds them stable until it sees
``reg_ack``, then lowers ``reg_req``, and ``reg_ack`` falls after it.
The access is performed in the core domain. Unused addresses read zero
and ignore writes. The registers and their fields are given in
doc/interface.rst.

The core side sees the request through a two-flop synchronizer,
performs the access once, captures the read data in a register that
the core reset does not clear, and raises its acknowledge. The reg_clk
side sees that acknowledge through a two-flop synchronizer, loads
``reg_rdata`` and raises ``reg_ack``. The held request fields cross as
data qualified by the synchronized request.

8 Clocks, modes and resets
==========================

8.1 Clocks
----------

The clocks of the two modes are given below. Uncertainty is 30 ps for
setup and 8 ps for hold in both modes.

====== ================ =========== ========== =============================
mode   clock            port        period     relation
====== ================ =========== ========== =============================
func   ``core_clk``     ``clk``     909 ps
func   ``reg_clk``      ``reg_clk`` 5 ns       asynchronous to core_clk
shift  ``scan_clk``     ``clk``     10 ns
shift  ``scan_reg_clk`` ``reg_clk`` 10 ns      asynchronous to scan_clk
====== ================ =========== ========== =============================

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``.
``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are low. Each
crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one
period of the destination clock, with hold cut.

8.2 Resets
----------

Every register is a scan flop without an asynchronous reset, so every
reset is synchronous. ``rst_n`` resets the core domain through its own
two-flop synchronizer and a reset pipeline of two top stages and one
slice stage. ``reg_rst_n`` resets the reg_clk domain through its own
synchronizer. Every clock gate's enable includes its domain's reset, so
that gated registers see it.

The core domain is released when every slice reports ``rst_done``.
``alloc_ready`` stays low and the register port's core side performs no
access until then. The core reset alone clears the pointers, the
retire unit, every slice's status, window and drain queue, the throttle
and the counters. It does not clear the read data register, and a
request pending across it is performed after it ends. The reg_clk reset
alone returns the register port's reg_clk side to idle, with
``reg_ack`` low; the core side then sees the request low and lowers its
acknowledge. ``reg_ack`` stays low while the reg_clk domain is in
reset, and from 4 reg_clk cycles after ``rst_n`` falls until the core
domain is released.

The minimum lengths are given below. Each covers its synchronizer, its
pipeline and the other side's view of it through the handshake.

============= =================== ===============================================
reset         minimum low time    made of
============= =================== ===============================================
``rst_n``     32 core_clk cycles  2 synchronizer + 3 pipeline + release, plus
                                  3 reg_clk cycles for the reg_clk side to see it
``reg_rst_n`` 8 reg_clk cycles    2 synchronizer + the core side's 2-flop view
                                  of the request and its acknowledge
============= =================== ===============================================

A port accepts no transfer while the logic behind it is in reset.

9 Memories
==========

Each slice has two ``fakeregfile_128x64`` macros (two clocks, one read
and one write port, 128 words of 64 bits). Both clocks come from
``core_clk``. The wrapper gates them with the read and write enables and
forwards the write data for a read and a write of one word at one edge.
Words above ``GROUPS`` are never addressed. The platform's model of the
macro has the wrong ports, so the project's model is written from its
Liberty pins (tb/fakeregfile_128x64.sv). The macro has a typical view
only, so every timing figure that involves it is an estimate.

========= ============================================= ==================
macro     written                                       read
========= ============================================= ==================
payload   at allocation, edge a+2                       at ``head + 2``
                                                        when the head steps
fault     by the drain queue, one record a cycle        at ``head + 2``
                                                        when the head steps
                                                        and that group has
                                                        kind 10
========= ============================================= ==================

10 Sizing
=========

The group count was set after the first synthesis of both levels at the
SS corner. The slice's cell count for three group counts is given
below. The counts include the two macros and the clock gates.

======= ======== ====== ========== ==================
GROUPS  cells    flops  area um2   of which macros
======= ======== ====== ========== ==================
48      10,876   1,635  2,066      550
96      15,899   2,163  2,760      550
120     18,477   2,427  3,106      550
======= ======== ====== ========== ==================

Every accepted count stays far below the planned 35,000 cells a slice,
and 120 comes nearest, so ``GROUPS`` is 120. The capacity grows with it
and no logic is added to reach a size. The planned sizes are corrected
to the measured ones: about 18,500 cells a slice and about 4,800 cells
of the top's own at 120 groups. The top's own count is far below the
estimate of 25,000 because its inputs and outputs are plain strips and
its only wide logic is the flush mask and the redirect add.

11 RTL freeze
=============

The RTL is frozen as of commit 274d1e5. The last changes before it came
from the first whole sign-off runs of both levels: the simulation
assertions of the retire unit, the pointers and the register port now
wait for a reset of full length, because from a random start state
they fired before the reset had acted. Synthesis gives the same netlist
with and without that change. Later changes to ``rtl/`` are made only
as an ECO, with the patch kept apart from this RTL, except where the
freeze is reopened (section 11.1).

The sizes of each level at freeze are given below. Cell counts and
standard-cell areas come from the synthesis of the frozen RTL at SS.
Macro areas are the outlines of the macros' abstracts.

========== ======== ================== ========================= =================================
level      cells    standard cells um2 macros um2                outline
========== ======== ================== ========================= =================================
rob_slice  18,477   2,555.4            561.8 (2 register files)  core 122.256 x 41.040 um, die
                                                                 124.416 x 43.200 um
rob        4,845    736.2              42,998.2 (8 slices)       L in 272.832 x 354.240 um
========== ======== ================== ========================= =================================

The slice core gives 62.1% utilization of the synthesized cells and
macros (62% asked, snapped to whole sites and rows). From this freeze on
the slice outline is a fixed setting of the slice's floorplan and no
longer follows the synthesized area.

11.1 Reopened for power
-----------------------

The freeze was reopened once after release 1.0, for the power goals of
release 1.1 (22.8 mW a slice and 195.0 mW at the top at the bench's
workload). The power report of release 1.0 gave the reasons, and the
changes are limited to the slice, where two loads were made without an
output that uses them.

* The fault macro was read at every head step, although a record can
  only be in the macro for a group of kind 10. The read now also needs
  kind 10 of the entering group, or a head move other than one step
  (section 5.3). These reads took 2.5 mW a slice at the workload, which
  has no fault (run 52).
* The three window entries loaded their 56-bit fault address at every
  step. The address is now loaded only for a group of kind 10 or from a
  landing record (section 5.3).

Behaviour at the ports is unchanged, and the testbench and reference
model of release 1.0 judged that for release 1.1. Release 1.2 leaves
the RTL as it is and adds a phase to the testbench that reads a record
from the macro as its group enters the window, on every index of every
slot, which the read enable now depends on (verification document,
sections 3 and 7). The change
was worked through concrete cases by a review that had no part in it
("ROB-G96 reorder buffer: design review", section 1, rows P1 to P9).
The interface ECO is run again on the new base, and its proofs and
frozen tables refer to that base. Cell counts of this RTL are in run
52.

