Microarchitecture and unit interfaces
=====================================

This page fixes the module boundaries of the LSU, the signals between units and the
timing of each exchange. The port-level behaviour is in `Interface
<interface.html>`__. Every
module here is one SystemVerilog file in ``rtl/`` with the module's name.

Conventions
-----------

* One clock edge per pipeline stage. "In LSn" means during the cycle in which the
  operation occupies stage LSn. A signal "from flops" is the output of a register
  with no logic after it.
* Physical addresses are 48 bits (``PA[47:0]``), virtual addresses 64 bits.
  A page is 4 KB, so ``VPN = VA[63:12]`` (52 bits) and ``PPN = PA[47:12]`` (36 bits).
  The line address is ``PA[47:6]`` (42 bits), the cache tag ``PA[47:13]`` (35 bits).
* Cache geometry: 32 KB, 4 ways, 64-byte lines, 128 sets. Set index ``PA[12:6]``.
  Tag bank ``PA[6]``, tag row ``PA[12:7]``. Data bank ``{PA[6], PA[5:4]}``,
  data row ``{PA[12:7], way[1:0]}``. A granule is 16 aligned bytes (``PA[5:4]``
  within the line). ``PA[12] = PPN[0]``.
* Tag row layout (256 bits, bits 255:164 unused and written 0): way ``w`` occupies
  bits ``[41*w +: 41]`` as ``{granule_tags[3:0], state[1:0], tag[34:0]}`` with the
  tag in the low bits. State encoding: 0 I, 1 S, 2 E, 3 M.
* Pointers carry a wrap bit: the load queue pointer is 6 bits (index 5 bits), the store
  queue pointer is ``SQ_PTR_W = $clog2(SQ_DEPTH) + 1`` bits. With ``SQ_DEPTH`` not a
  power of two the index wraps at ``SQ_DEPTH`` and the wrap bit toggles.
  Entry ``i`` lies in the circular range ``[a, b)`` when
  ``a.wrap == b.wrap ? (a.idx <= i < b.idx) : (i >= a.idx || i < b.idx)``.
* Size code ``[2:0]``: 0 one byte, 1 two, 2 four, 3 eight, 4 sixteen (capability
  width). Codes 5 to 7 fault as misaligned.
* Permission bits ``cap_perms[3:0]``: 0 load, 1 store, 2 load capability,
  3 store capability.
* Fault codes ``[3:0]``, in priority order: 1 tag clear, 2 sealed, 3 permission,
  4 bounds, 5 misaligned (the access crosses a 16-byte granule, or a reserved size),
  6 translation (the DTLB answered with its fault bit). 0 is no fault.
* Data is little-endian. ``sd_data`` carries the store's value in its low bytes.
  ``ldresN_data`` carries the loaded value in its low bytes, sign-extended to 128 bits
  when ``signed`` is set, zero-extended otherwise. A faulting load returns data 0
  and tag 0.
* Capability tags: a load of size 16 with permission bit 2 returns the granule tag
  (from the cache or from the forwarding store), otherwise tag 0. A store of size 16
  writes the granule tag ``sd_tag & cap_perms[3]``. Any other store clears it.
* ``init_done`` rises 64 cycles after the core reset ends, once both tag banks are
  cleared. Before it every ``*_ready`` output is 0 and no L2 credit is returned.

Modules
-------

+--------------------------+-------------------------------------------------------------+
| Module                   | Content                                                     |
+==========================+=============================================================+
| ``lsu``                  | top: clocking, resets, unit instances, port wiring          |
| ``lsu_pkg``              | parameters, encodings                                       |
| ``lsu_addr_unit``        | base plus offset, capability checks, fault code (1 cycle)   |
| ``lsu_load_pipe``        | LS1 to LS6 of one load pipe (two instances)                 |
| ``lsu_load_queue``       | 32 entries, searches, replay picker, violation report       |
| ``lsu_store_queue``      | ``SQ_DEPTH`` entries, two forwarding searches, drain head   |
| ``lsu_store_pipe``       | ST1 to ST5, DTLB retry, broadcast, ``stres_``               |
| ``lsu_cache``            | tag control, data bank control, miss unit, drain sequencer  |
| ``lsu_tag_ctrl``         | two tag banks, way compare, replacement, row RMW            |
| ``lsu_data_ctrl``        | eight data banks, address and write muxes, RMW merge        |
| ``lsu_miss_unit``        | four MSHRs, refill and writeback buffers, credits           |
| ``lsu_drain``            | retired store drain sequencer                               |
| ``lsu_ring_node``        | ring pass-through, control register, counter mirror         |
| ``lsu_event_counters``   | four 32-bit counters and the snapshot holding register      |
| ``lsu_tag_bank``         | wrapper of ``fakeram7_64x256``                              |
| ``lsu_data_bank``        | wrapper of ``fakeram_256x128``                              |
| ``lsu_clock_gate``       | wrapper of the ICG cell, test enable on ``scan_enable``     |
| ``lsu_clock_mux``        | functional or scan clock                                    |
| ``lsu_sync``             | two-flop synchronizer                                       |
| ``lsu_reset_sync``       | reset synchronizer, held inactive in scan mode              |
+--------------------------+-------------------------------------------------------------+

Wrappers
--------

.. code-block:: systemverilog

   module lsu_tag_bank (input logic clk, input logic enable, input logic write,
                        input logic [5:0] row, input logic [255:0] write_data,
                        output logic [255:0] read_data);
   module lsu_data_bank (input logic clk, input logic enable, input logic write,
                         input logic [7:0] row, input logic [127:0] write_data,
                         output logic [127:0] read_data);
   module lsu_clock_gate (input logic clk, input logic enable, input logic test_enable,
                          output logic gated_clk);
   module lsu_clock_mux (input logic func_clk, input logic test_clk, input logic select,
                         output logic clk_out);
   module lsu_sync #(parameter int WIDTH = 1)
                   (input logic clk, input logic [WIDTH-1:0] async_in,
                    output logic [WIDTH-1:0] sync_out);
   module lsu_reset_sync (input logic clk, input logic async_rst_n, input logic scan_mode,
                          output logic rst_n);

``read_data`` of a bank is valid in the cycle after a read (``enable`` 1, ``write`` 0)
and undefined otherwise. A write does not change ``read_data``'s validity rules: never
use ``read_data`` in the cycle after a write. ``lsu_sync`` has two stages, the first
named ``stage1_reg`` so that scan insertion can find and skip it. ``lsu_reset_sync``
samples ``async_rst_n`` through two flops and forces ``rst_n`` to 1 while
``scan_mode`` is 1. Every module uses the synchronous, active-low reset ``rst_n``
of its domain.

Address unit
------------

.. code-block:: systemverilog

   module lsu_addr_unit (
     input  logic        clk,
     input  logic        in_valid,
     input  logic        is_store,
     input  logic [63:0] base,
     input  logic [11:0] offset,      // signed immediate, sign-extended before the add
     input  logic [2:0]  size,
     input  logic [63:0] cap_base,
     input  logic [64:0] cap_top,
     input  logic [3:0]  cap_perms,
     input  logic        cap_tag,
     input  logic        cap_sealed,
     output logic [63:0] va,          // from flops, one cycle after in_valid
     output logic [3:0]  fault        // from flops, same cycle as va
   );

Bounds: ``cap_base <= va`` and ``va + bytes <= cap_top`` (65-bit compare). A load
needs permission bit 0, a store bit 1.

Load pipe stages
----------------

==== =====================================================================================
LS0  ``ldN_*`` captured into input flops (or a replay from the load queue is selected)
LS1  address unit
LS2  ``dtlb_reqN_`` driven from flops; store queue search (offset, youngest-older pick);
     load queue entry written at the end of LS2
LS3  ``dtlb_rspN_`` used; tag bank read requested from the cache; forward match
     confirmed on the page number; forward data muxed; faults final
LS4  tag compare and way select (in ``lsu_cache``); data bank read; hit or miss known
LS5  bank data selected, aligned, extended, merged with forward data; result flops
LS6  ``ldresN_`` driven from flops
==== =====================================================================================

A replay enters at LS1's output: in a cycle when the load queue's replay picker
has a candidate for pipe N, the LSU drives ``ldN_ready`` low, so the next LS1 slot
is free, and the replayed load enters LS2 from the load queue entry (offset, size,
page number, virtual or physical). A replay with a physical page sends no DTLB
request and uses its stored PPN in LS3.

Load pipe and load queue to store queue
---------------------------------------

Two search ports, ``p`` = 0, 1. ``lsu_store_queue`` ports:

.. code-block:: systemverilog

   // LS2 request, combinational from the pipe's LS2 flops
   input  logic [1:0]                search_valid,
   input  logic [1:0][11:0]          search_offset,     // VA[11:0]
   input  logic [1:0][2:0]           search_size,
   input  logic [1:0][SQ_PTR_W-1:0]  search_sq_tail,    // stores older than the load lie in [head, tail)
   // LS3 answer, from flops (the registered pick) and muxes on the picked entry
   output logic [1:0]                fwd_match,         // an older store overlaps on the page offset
   output logic [1:0][SQ_PTR_W-1:0]  fwd_index,         // youngest older overlapping store
   output logic [1:0]                fwd_contained,     // the load's bytes lie inside that store's
   output logic [1:0]                fwd_cap_ok,        // both size 16, same granule
   output logic [1:0]                fwd_older_unknown, // some older store has no address yet
   output logic [1:0]                fwd_translated,    // picked store has its PPN
   output logic [1:0][35:0]          fwd_ppn,
   output logic [1:0]                fwd_data_valid,    // sd_ has written the picked entry
   output logic [1:0][127:0]         fwd_data,          // load's bytes shifted to bit 0
   output logic [1:0]                fwd_tag,           // granule tag the store will write
   // wakes for waiting loads, one cycle pulses
   output logic                      sd_write_valid,    // sd_ wrote entry sd_write_index
   output logic [SQ_PTR_W-1:0]       sd_write_index,
   output logic [SQ_PTR_W-1:0]       sq_head,           // oldest entry not yet drained

Forwarding decision in LS3 (in ``lsu_load_pipe``), with ``fwd_enable`` from the
control register:

* no ``fwd_match``: no store involved (load goes to the cache).
* match, picked store translated and PPN equal:
  forwarding enabled and (``fwd_cap_ok`` for a size-16 load, ``fwd_contained``
  otherwise) and ``fwd_data_valid``: forward. Data valid missing: wait on the store's
  index for ``sd_write``. Otherwise a blocked forward: count it, wait until
  ``sq_head`` has passed the store.
* match, picked store translated and PPN different: false partial match, count it,
  wait until the store drains.
* match, store untranslated: wait until the store drains.
* ``spec_load_enable`` 0 and ``fwd_older_unknown``: wait until an older store
  address arrives (retry on every store pipe broadcast).
* a load whose own translation faults never forwards.

Store pipe stages
-----------------

==== =====================================================================================
ST0  ``st_*`` captured
ST1  address unit
ST2  ``dtlb_req2_`` driven from flops
ST3  ``dtlb_rsp2_`` used; store queue entry written (offset, mask, size, page number,
     translated flag, fault) at the end of ST3
ST4  broadcast to the load queue and the load pipes (from flops)
ST5  ``stres_`` driven from flops, in the same cycle as any ``rob_violation_`` that the
     ST4 broadcast causes
==== =====================================================================================

A store whose DTLB answer is a miss writes its entry with its VPN and the translated
flag 0, sends no broadcast and no ``stres_``, and waits for ``dtlb_wake``. The store
pipe then lowers ``st_ready`` for one cycle and re-enters ST2 with the entry's VPN.
A faulting store writes its entry with the fault, broadcasts nothing and reports the
fault on ``stres_``.

Store pipe to load queue (broadcast)
------------------------------------

.. code-block:: systemverilog

   output logic                 bcast_valid,       // ST4, from flops
   output logic [11:0]          bcast_offset,      // VA[11:0] of the store
   output logic [2:0]           bcast_size,
   output logic [35:0]          bcast_ppn,
   output logic [5:0]           bcast_lq_tail,     // loads younger than the store lie in [bcast_lq_tail, lq tail)
   output logic [SQ_PTR_W-1:0]  bcast_sq_index,

The load queue and both load pipes compare the broadcast, in ST4, with every younger
load that has a page offset: loads waiting in the queue, loads in LS2 to LS5, and loads
that have returned. Overlap is the same granule ``VA[11:4]`` and a common byte, and
the page numbers are compared only where both are physical (an untranslated load
counts as a match). An overlapping load that has not returned replays. One that has
returned, and did not forward from a store younger than this one, is flagged. The
oldest flagged load drives ``rob_violation_`` from flops in ST5. A load counts as
returned from the end of its LS4 cycle, when the pipe commits it to a result.

Store queue
-----------

Ports beyond the searches above:

.. code-block:: systemverilog

   input  logic [1:0]                rob_sq_alloc,      // count 0..2
   input  logic [1:0]                rob_sq_retire,     // count 0..2, in order
   input  logic                      flush_valid,       // rob_flush_valid
   input  logic [SQ_PTR_W-1:0]       flush_sq_tail,     // entries from here to the tail are removed
   // address write from the store pipe, end of ST3
   input  logic                      addr_write_valid,
   input  logic [SQ_PTR_W-1:0]       addr_write_index,
   input  logic [11:0]               addr_write_offset,
   input  logic [2:0]                addr_write_size,
   input  logic [51:0]               addr_write_page,   // PPN in the low 36 bits when translated, else VPN
   input  logic                      addr_write_translated,
   input  logic [3:0]                addr_write_fault,
   input  logic                      addr_write_store_cap, // cap_perms[3]
   // sd_ port
   input  logic                      sd_valid,
   input  logic [SQ_PTR_W-1:0]       sd_sq_index,
   input  logic [127:0]              sd_data,
   input  logic                      sd_tag,
   // retry after dtlb_wake: the store pipe reads an untranslated entry
   output logic                      retry_valid,       // oldest entry waiting for translation
   output logic [SQ_PTR_W-1:0]       retry_index,
   output logic [51:0]               retry_vpn,
   input  logic                      retry_take,
   // drain head to lsu_cache
   output logic                      drain_valid,       // head retired, translated, data valid
   output logic [47:4]               drain_pa,
   output logic [15:0]              drain_mask,
   output logic [127:0]              drain_data,        // already shifted to its byte lanes
   output logic                      drain_tag_write,   // granule tag to write
   input  logic                      drain_done,        // pop the head
   output logic                      rob_sq_ready,
   output logic                      rob_sq_empty,
   output logic                      event_sq_full,     // a cycle with rob_sq_ready low
   input  logic                      init_done,

``drain_done`` comes in the cycle of the drain's data bank write or later, so a load
searching in that cycle still finds the store, and a load searching after it reads
the written bank.

Load pipes to the cache
-----------------------

For each pipe ``p``, ``lsu_cache`` ports:

.. code-block:: systemverilog

   // LS3
   input  logic [1:0]         ls3_valid,          // wants a tag read this cycle
   input  logic [1:0][12:4]   ls3_index,          // {PA[12] (PPN[0]), VA[11:4]}; PA[12] arrives late
   output logic [1:0]         ls3_grant,          // tag read issued (combinational from early flops)
   // LS4
   input  logic [1:0]         ls4_valid,          // load still alive (not faulted, forwarded or killed)
   input  logic [1:0][34:0]   ls4_tag,            // PA[47:13], from flops
   output logic [1:0]         ls4_hit,
   output logic [1:0]         ls4_granule_tag,
   output logic [1:0]         ls4_retry,          // lost the tag or data bank, or the row changed after the read
   // LS5
   output logic [1:0][127:0]  ls5_data,           // 16 bytes of the load's granule
   // miss requests, LS5
   input  logic [1:0]         miss_valid,
   input  logic [1:0][41:0]   miss_line,
   input  logic [1:0][5:0]    miss_lq_index,      // load queue pointer of the missing load
   input  logic [5:0]         lq_head,            // load queue head pointer, for the loads' age
   output logic [1:0][1:0]    miss_mshr,          // MSHR that will bring the line
   output logic [1:0]         miss_wait,          // no MSHR: wait for miss_event
   output logic [3:0]         mshr_done,          // pulse: that MSHR's line is installed
   output logic               miss_event,         // pulse: an MSHR, the writeback buffer or a reservation freed
   // searches by line into the load queue and pipes
   output logic               line_search_valid,  // invalidation or victim claim
   output logic [41:0]        line_search_line,
   output logic               init_done,

Pipe 0 wins a tag bank over pipe 1. ``lsu_cache`` orders each bank from its own
flops at the start of the cycle, so no load address reaches the arbitration. The rules
below follow the LSU rules of `Protocol models <protocol.html>`__, with the one
exception noted.

.. list-table:: Tag bank order in a cycle
   :header-rows: 1
   :widths: 10 90

   * - Order
     - Requester
   * - 1
     - the row write of a read-modify-write that has started
   * - 2
     - a load that has lost its tag read or retried three times without a compare
       in between (see below)
   * - 3
     - the miss unit's install or claim
   * - 4
     - the drain head's tag read, once the head has waited 16 cycles
   * - 5
     - the miss unit's invalidation
   * - 6
     - loads, pipe 0 first
   * - 7
     - the drain head's tag read, in a cycle that no load wants

.. list-table:: Data bank order in a cycle
   :header-rows: 1
   :widths: 10 90

   * - Order
     - Requester
   * - 1
     - refill beat write, which never waits
   * - 2
     - line read of a dirty victim or of an M line being invalidated or downgraded
       (the four banks of one half)
   * - 3
     - the drain's read or write during its row hold
   * - 4
     - loads

A line read waits while a refill beat writes its half. A drain access also waits for
a refill write or line read in any bank, because the banks share one write bus and
the line read and the drain read share one half select.

The cache follows one load that keeps losing, known by its line and granule. Once it
has lost its tag read or retried three times, new read-modify-writes in its tag bank
wait from its latest loss until its next compare, for at most 16 cycles. Any compare
of that load ends the tracking, a miss as well as a hit. A load that misses waits for
its MSHR, often for longer than the woken loads of its bank may wait, so it must not
keep the tracking from them. The tracking also ends when the load has not come back
within 16 cycles of its latest loss, for example because it was flushed. An exact
count for every load would need a port from the load queue.

Install, claim, invalidation and the drain's tag check are row read-modify-writes.
Each holds its tag row from its read to its write, and only one is in flight per tag
bank. An install, a claim and an invalidation of an S or E line write the row two
cycles after the read. An invalidation of either kind of an M line writes its row in
the cycle after its line read, so the data is out before the way changes. A load
whose LS4 compare falls in a row write cycle of its row gets ``ls4_retry`` and never
reports a miss from the old row.

A miss to the line of a busy MSHR merges into it. Otherwise it takes a free MSHR,
pipe 0's miss first, and pipe 1 takes the second free MSHR whenever pipe 0 may
allocate. The drain's ownership request takes the first free MSHR once it has
waited 16 cycles, and before that only in a cycle in which no load may allocate. A
load that finds no MSHR free waits for ``miss_event``. The oldest such load holds a
reservation, and while it is held only that load or an older one may allocate, so
the younger misses that reach the miss unit while it is being replayed cannot take
the freed MSHR. Age is the distance of the load queue pointer from ``lq_head``, so
the pointer of a flushed load counts as young and the next waiting load takes the
reservation over. The reservation ends when its load allocates or merges, or when a
free MSHR has been kept for it for 32 cycles, because the load may have been flushed
or may now hit. Its end pulses ``miss_event``, which replays the loads held back.

The miss unit issues one row operation at a time. A ready invalidation goes first,
then an install, then a claim, except that after an invalidation a waiting install
or claim takes the next turn, waiting for the writeback buffer if it must, so
misses progress while the L2 keeps both invalidations outstanding. The two queued
invalidations are taken in arrival order, but one that waits for a protected line
(below) lets the other pass. While an invalidation waits for a protected line, no
install or claim starts, and once that line is free the invalidation takes every
turn until it is taken. An install or claim that the tag bank has not yet granted
is withdrawn and picked again later when an invalidation waits for a protected
line or has waited 12 cycles. The sequencer is therefore free when the protection
ends, and the credit comes within the 64 cycles that `Interface <interface.html>`__
allows. Claims are taken in turn, starting from the MSHR after the last one
claimed. The LSU rules of the protocol models take
claims ahead of invalidations and invalidations in arrival order.

A claim sets its way to I. An MSHR holds its way from the claim until the end of its
protection (below), and a held way stays out of every victim choice. A claim takes
the missing line's own way when the line is in the row, which is an upgrade from S
and sends no eviction. Otherwise it takes the first invalid way that no MSHR holds,
or else the next way of the set's round robin that no MSHR holds. Each set's round
robin points at way 0 after the tag clear, and every claim in the set points it at
the way after the one that the claim took. A dirty victim is
read out completely before the request is sent, so no fill beat can overwrite it.
The writeback buffer takes the victim's line address at the edge that ends the
claim's row write, so from the first cycle in which the way reads I until the L2 has
applied the eviction, the victim counts as a line in the buffer. A load or drain that
then misses on the victim gets an MSHR whose claim waits for the buffer's release
and whose request waits until the L2 has applied the eviction, and an invalidation of the victim waits for the empty buffer and is answered
with kind 3. A
claim of a valid way, and an invalidation (not a downgrade) of a line in the row,
search the load queue and the pipes by line in the cycle after their row write, or in
the row write cycle of an invalidation of an M line. The search covers loads from LS3
on and the load queue's returned loads, and it flags a returned load whether it read
the cache or forwarded from a store.

Refill beats are written into the claimed way as they arrive. The install reads the
row after the last beat has been written and writes the granted state, the tag and
the four granule tags. ``mshr_done[m]`` is pulsed in the cycle after the install's
row write, and an MSHR that pulses ``mshr_done`` still matches its line in that
cycle, so a load that misses in that cycle still sees the pulse. The MSHR then
protects its line until a load or the drain hits the line's way. During the
protection the MSHR is not free and matches no miss, and an invalidation of the line
waits before its row read. The protection also ends after 32 cycles, because the
cache cannot see that a waiting load has been flushed. An MSHR that the drain waits
for, because the drain allocated it or merged its GetM into it, is the exception. Its
protection ends only when the drain's tag check hits the line's way, and never on a
load hit or after a time-out, because a retired store is never flushed. The drain's
row hold then keeps the invalidation back until the store is written, so two cores
that write one line take turns. ``miss_event`` pulses in the
first cycle in which an MSHR is free again, when the writeback buffer is
released, and when a load's reservation ends.

Drain
-----

``lsu_drain`` reads the head's tag row, which starts its row hold. With the line in E
or M it writes the tag row when the state goes from E to M or the granule tag
changes, writes the data bank (read-modify-write unless all 16 bytes are written),
releases the row and pulses ``drain_done``. With the line in S or absent it releases
the row, asks the miss unit for ownership with a GetM, and reads the row again after
that MSHR's ``mshr_done``. The installed line stays protected until that read, so
an invalidation that arrives right behind the fill is applied after the store. The
head's wait is counted from the cycle in which
``drain_valid`` rises until ``drain_done``. Once the count reaches 16, the tag read
moves up in the tag bank order above.

L2 protocol
-----------

Request kinds: 0 GetS (read, any state), 1 GetM (read for ownership). Fill: four
beats, granule order 0 to 3, each 128 bits and the granule tag, with the granted
state (1 S, 2 E, 3 M) on every beat and ``last`` on beat 3. Writeback kinds: 0 dirty
eviction (four beats with data), 1 clean eviction (one beat, no data), 2 invalidation
acknowledgement with data (four beats), 3 invalidation acknowledgement without data
(one beat). Invalidation kinds: 0 invalidate (to I), 1 downgrade (to S; an M line
answers with data). Every invalidation gets exactly one acknowledgement. Credits:
the sender holds a counter, the receiver returns one credit per pulse of
``*_credit``. ``l2_req`` 4 messages, ``l2_wb`` 8 beats, ``l2_fill`` 8 beats,
``l2_inv`` 2 messages. The LSU's counters for ``l2_req`` and ``l2_wb`` take their
reset values when ``init_done`` rises, and the LSU returns ``l2_fill`` and ``l2_inv``
credits only after ``init_done``, one per beat or message it has consumed. The L2's
counters start at 8 and 2 when it leaves reset, which it shares with ``rst_n``.

Every replaced valid line is reported, a line in M by kind 0 and a line in S or E by
kind 1. An invalidation acts on the tag row as it stands and never waits for an
outstanding miss.

.. list-table:: Invalidation outcomes
   :header-rows: 1
   :widths: 34 22 22 22

   * - Line state
     - Acknowledgement
     - After invalidate
     - After downgrade
   * - M
     - kind 2
     - I
     - S
   * - E or S
     - kind 3
     - I
     - S
   * - not in the row, also in the writeback buffer or with a miss outstanding
     - kind 3
     - unchanged
     - unchanged

The writeback buffer holds one message, eviction or acknowledgement, and sends its
beats in order. A message sends its first beat only when the ``l2_wb`` credit
counter is back at 8, so the L2 has applied the message before it. The buffer is
released after its last beat, so the next message can be read into it while the L2
returns the credits, and an L2 that returns each credit within 8 cycles of its beat
adds little to the wait of a queued invalidation. Claims start only with the buffer
empty, and an invalidation reads its row only with the buffer empty. Messages
therefore leave one at a time in the order in which they were created. An
invalidation is taken from ``l2_inv``, with its credit returned, only when no
eviction has beats left to send, and it may be taken while an acknowledgement is
still being sent. The buffer keeps the line of the message it
sent last, and a request for that line or for the line in the buffer waits until the
counter is back at 8.

Fill credits are returned in beat order, each once its beat has been captured, except
the credit of a fill's last beat, which waits for the install's row write.

Register ring
-------------

The node answers offsets 0x0 to 0x5 of its own address block, whose upper four
address bits equal ``ring_node_id``, and passes every other packet on unchanged
after one ``ring_clk`` cycle. An answered packet leaves with ``ack`` 1 (and read
data for a read). Packets that already carry ``ack`` 1 pass unchanged.

======= ================ ====== ======= ========================================================
Offset  Name             Access Reset   Content
======= ================ ====== ======= ========================================================
0x0     CTRL             RW     0x7     bit 0 forwarding enable, bit 1 speculative load enable,
                                        bit 2 counter enable
0x1     SNAPSHOT         RW     0       write: request a snapshot; read bit 0: the holding
                                        register holds the snapshot of the last request
0x2     SQ_FULL_CYCLES   RO     none    cycles with ``rob_sq_ready`` low, from the snapshot
0x3     BLOCKED_FWD      RO     none    blocked forwards
0x4     FALSE_PARTIAL    RO     none    false partial matches
0x5     ORDER_CLEARS     RO     none    ``rob_violation_`` pulses
======= ================ ====== ======= ========================================================

The snapshot request is a toggle from the ring domain, synchronized into ``clk``;
the core copies the four counters into the holding register (no reset) and toggles
its acknowledge, synchronized back. The ring side reads the holding register only
when the acknowledge equals the request. The three enables reach ``clk`` through
two-flop synchronizers. Counters count in ``clk`` when the counter enable is 1 and
clear on the core reset.

``lsu_event_counters`` inputs: ``event_sq_full``, ``event_blocked_fwd[1:0]``,
``event_false_partial[1:0]``, ``event_order_clear`` (one-cycle pulses or levels per
cycle, each bit counting one).

Common unit ports
-----------------

Every unit in the core domain has the inputs ``clk`` (the core tree, after the clock
mux), ``rst_n`` (the synchronized core reset) and ``test_enable`` (``scan_enable``,
for its clock gates). The ring node has ``ring_clk`` and ``ring_rst_n`` of its own
domain as well. The control register's enables reach the core units as
``fwd_enable``, ``spec_load_enable`` and ``count_enable`` after their synchronizers.
In a cycle with ``rob_flush_valid`` the allocation counts are ignored, and every
operation of a removed entry in any pipe stage is dropped without a result.
The ports of ``lsu_load_queue`` towards ``lsu_load_pipe``, and those inside
``lsu_cache``, belong to those units and are listed in their files.
