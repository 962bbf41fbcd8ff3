Interface
=========

The LSU has two functional clock domains. Every port is synchronous to the rising
edge of ``clk``, except the ring ports (rising edge of ``ring_clk``), the scan ports
and the two resets. Operations enter on valid and ready handshakes, results leave
as one-cycle valid pulses, and the L2 channels are credit-based. This page gives
what you can observe at the ports of ``lsu`` (``rtl/lsu.sv``) and at the ring
registers. Unit boundaries are in `Microarchitecture and unit interfaces
<microarchitecture.html>`__, and the protocol model runs in `Protocol models
<protocol.html>`__.

Conventions
-----------

A cycle is the interval between two rising edges of ``clk``. A transfer on a port
with a ready takes place at a rising edge at which valid and ready are both 1. A
port without a ready (results, DTLB answers, L2 channels) transfers in every cycle
with valid 1. Every ready output is independent of the valid inputs of its own
port in the same cycle. When ready is 0 the request is not taken, and you may
present the same or another request in the next cycle.

Queue pointers carry a wrap bit above the index. The load queue pointer is 6 bits
(32 entries). The store queue pointer is ``SQ_PTR_W = $clog2(SQ_DEPTH) + 1`` bits,
5 bits at the ``SQ_DEPTH`` of 12. With a depth that is not a power of two,
the index wraps at ``SQ_DEPTH`` and the wrap bit toggles. Entry ``i`` lies in the
circular range ``[a, b)`` when ``a.wrap == b.wrap ? (a.idx <= i < b.idx) :
(i >= a.idx || i < b.idx)``. Older and younger refer to program order as the
reorder buffer allocates entries.

Physical addresses are 48 bits. A page is 4 KB, so a virtual page number (VPN) is
``VA[63:12]`` and a physical page number (PPN) ``PA[47:12]``. The line address on
the L2 channels is ``PA[47:6]``. A granule is 16 aligned bytes. Data is
little-endian.

The outside share in the tables is the part of the ``clk`` period (of
``ring_clk`` for the ring, of ``scan_clk`` for scan) that the logic outside the
LSU uses. An input with a 50% share arrives at most 50% of the period after the
edge. An output with a 55% share must be valid 55% of the period before the next
edge, so the LSU drives it from flops or close to them.

Port groups
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 14 14 28

   * - Group
     - Die edge
     - Clock
     - Share in
     - Share out
     - Layers
   * - ``ld0_``, ``ld1_``, ``st_``, ``sd_``
     - west
     - ``clk``
     - 50%
     - 55% (ready)
     - M4, M6
   * - ``ldres0_``, ``ldres1_``, ``stres_``
     - west
     - ``clk``
     -
     - 55%
     - M4, M6
   * - ``dtlb_``
     - north
     - ``clk``
     - 45%
     - 45%
     - M5, M7
   * - ``l2_``
     - east
     - ``clk``
     - 40%
     - 40%
     - M4, M6
   * - ``rob_``
     - south
     - ``clk``
     - 50%
     - 55%
     - M5, M7
   * - ``ring_``
     - south
     - ``ring_clk``
     - 40%
     - 40%
     - M5, M7
   * - ``scan_``, clocks, resets
     - south
     - see below
     - 40% (scan)
     - 40% (scan)
     - M5, M7

Every input is budgeted with a ``BUFx2_ASAP7_75t_R`` driver, and every output
drives 10 fF. In shift mode every port is budgeted at 40% of ``scan_clk``.

Encodings
---------

The encodings are in ``rtl/lsu_pkg.sv``.

.. list-table:: Size codes (``size[2:0]``)
   :header-rows: 1

   * - Code
     - Bytes
   * - 0, 1, 2, 3
     - 1, 2, 4, 8
   * - 4
     - 16 (capability width)
   * - 5, 6, 7
     - reserved, fault 5

.. list-table:: Permission bits (``cap_perms[3:0]``)
   :header-rows: 1

   * - Bit
     - Grants
   * - 0
     - load
   * - 1
     - store
   * - 2
     - load capability (a 16-byte load returns the granule tag)
   * - 3
     - store capability (a 16-byte store writes ``sd_tag``)

The effective address is ``va = base + offset``, with the 12-bit offset
sign-extended, modulo 2\ :sup:`64`. ``bytes`` is the byte count of the size code.
When several faults apply, the lowest code is reported.

.. list-table:: Fault codes (``fault[3:0]``)
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Name
     - Condition
   * - 0
     - none
     -
   * - 1
     - tag
     - ``cap_tag`` is 0
   * - 2
     - sealed
     - ``cap_sealed`` is 1
   * - 3
     - permission
     - a load without bit 0, or a store without bit 1
   * - 4
     - bounds
     - ``va < cap_base`` or ``va + bytes > cap_top``, both compared in 65 bits
   * - 5
     - misaligned
     - a reserved size code, or ``va[3:0] + bytes > 16`` (the access crosses a
       granule)
   * - 6
     - translation
     - the DTLB answered with ``fault`` 1

For a reserved size code the bounds check is not defined, so the fault is 4 or 5
unless codes 1 to 3 apply. A load or store with a fault other than 6 may still send
its DTLB lookup, and the answer is then ignored.

.. list-table:: Cache line states (``l2_fill_state``)
   :header-rows: 1

   * - Code
     - State
   * - 0
     - I (never sent)
   * - 1, 2, 3
     - S, E, M

.. list-table:: L2 message kinds
   :header-rows: 1
   :widths: 16 8 56 20

   * - Channel
     - Kind
     - Meaning
     - Beats
   * - ``l2_req``
     - 0
     - GetS, read in any state
     - 1
   * - ``l2_req``
     - 1
     - GetM, read for ownership
     - 1
   * - ``l2_wb``
     - 0
     - dirty eviction, with data
     - 4
   * - ``l2_wb``
     - 1
     - clean eviction, no data
     - 1
   * - ``l2_wb``
     - 2
     - invalidation acknowledgement with data
     - 4
   * - ``l2_wb``
     - 3
     - invalidation acknowledgement without data
     - 1
   * - ``l2_inv``
     - 0
     - invalidate (line goes to I)
     - 1
   * - ``l2_inv``
     - 1
     - downgrade (line goes to S)
     - 1

.. list-table:: Credits
   :header-rows: 1
   :widths: 14 16 14 56

   * - Channel
     - Counter held by
     - Start value
     - Unit and start
   * - ``l2_req``
     - LSU
     - 4
     - one message, taken when the tag clear ends
   * - ``l2_wb``
     - LSU
     - 8
     - one beat, taken when the tag clear ends
   * - ``l2_fill``
     - L2
     - 8
     - one beat, taken when the L2 leaves reset
   * - ``l2_inv``
     - L2
     - 2
     - one message, taken when the L2 leaves reset

The sender spends one credit per unit and sends only while its counter is above 0.
The receiver returns one credit per cycle in which it pulses ``*_credit``.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.2195 ns (1.1765 ns in the ECO database)
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 10 ns, drives both trees while ``scan_mode`` is 1
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous, synchronized by two flops in ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous, synchronized by two flops in
       ``ring_clk``
   * - ``scan_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` for both trees and holds both synchronized resets
       inactive
   * - ``scan_enable``
     - in
     - 1
     - 1 shifts the chains and enables every clock gate
   * - ``scan_in``
     - in
     - 16
     - chain inputs, one per chain
   * - ``scan_out``
     - out
     - 16
     - chain outputs

The functional mode has ``scan_mode`` and ``scan_enable`` at 0, and the shift
mode has both at 1. The 16 chains exist from the layout stage on, so in RTL
simulation you hold ``scan_mode``, ``scan_enable`` and ``scan_in`` at 0 and do not
check ``scan_out``. Hold each reset low for at least four cycles of its own clock,
with that clock running.

Load issue
----------

``ldN_`` stands for ``ld0_`` and ``ld1_``, the two load pipes.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ldN_valid``
     - in
     - 1
     - a load is presented
   * - ``ldN_base``
     - in
     - 64
     - base register value
   * - ``ldN_offset``
     - in
     - 12
     - signed immediate
   * - ``ldN_size``
     - in
     - 3
     - size code
   * - ``ldN_signed``
     - in
     - 1
     - sign-extend the result (ignored for size 16)
   * - ``ldN_cap_base``
     - in
     - 64
     - lower bound of the base capability
   * - ``ldN_cap_top``
     - in
     - 65
     - upper bound (exclusive)
   * - ``ldN_cap_perms``
     - in
     - 4
     - permission bits
   * - ``ldN_cap_tag``
     - in
     - 1
     - the base capability is valid
   * - ``ldN_cap_sealed``
     - in
     - 1
     - the base capability is sealed
   * - ``ldN_lq_index``
     - in
     - 6
     - the load's own load queue entry
   * - ``ldN_sq_index``
     - in
     - ``SQ_PTR_W``
     - store queue tail when the load was allocated (older stores lie in
       [head, ``ldN_sq_index``))
   * - ``ldN_ready``
     - out
     - 1
     - the pipe takes a load in this cycle

``ldN_ready`` is 0 until the tag clear after a core reset has finished. After that
it is 0 only in a cycle in which the load queue replays a waiting load into pipe N,
which takes that cycle's slot. You issue each allocated load exactly once, at least
one cycle after its allocation.

Store address and store data
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``st_valid``
     - in
     - 1
     - a store address is presented
   * - ``st_base``, ``st_offset``, ``st_size``
     - in
     - 64, 12, 3
     - as for loads
   * - ``st_cap_base``, ``st_cap_top``, ``st_cap_perms``, ``st_cap_tag``,
       ``st_cap_sealed``
     - in
     - 64, 65, 4, 1, 1
     - as for loads
   * - ``st_sq_index``
     - in
     - ``SQ_PTR_W``
     - the store's own store queue entry
   * - ``st_lq_index``
     - in
     - 6
     - load queue tail when the store was allocated (younger loads lie in
       [``st_lq_index``, tail))
   * - ``st_ready``
     - out
     - 1
     - the store pipe takes a store address in this cycle
   * - ``sd_valid``
     - in
     - 1
     - store data is presented
   * - ``sd_sq_index``
     - in
     - ``SQ_PTR_W``
     - the store's entry
   * - ``sd_data``
     - in
     - 128
     - the stored value in its low bytes (bits above the store's size are ignored)
   * - ``sd_tag``
     - in
     - 1
     - capability tag of the stored value
   * - ``sd_ready``
     - out
     - 1
     - store data is taken in this cycle

``st_ready`` is 0 until the tag clear has finished. After that it is 0 only in a
cycle that a store retried after ``dtlb_wake`` takes. ``sd_ready`` is 0 until the
tag clear has finished and 1 after it. You issue each allocated store's address
exactly once and its data exactly once, each at least one cycle after allocation,
in either order.

A 16-byte store writes the granule tag ``sd_tag & st_cap_perms[3]``. Any other
store clears the tag of its granule.

Load and store results
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ldresN_valid``
     - out
     - 1
     - a load result, one cycle
   * - ``ldresN_lq_index``
     - out
     - 6
     - the load's entry
   * - ``ldresN_data``
     - out
     - 128
     - the loaded value in its low bytes, sign-extended when ``signed`` was 1,
       zero-extended otherwise
   * - ``ldresN_tag``
     - out
     - 1
     - granule tag for a 16-byte load with permission bit 2, else 0
   * - ``ldresN_fault``
     - out
     - 4
     - fault code
   * - ``stres_valid``
     - out
     - 1
     - a store address has completed, one cycle
   * - ``stres_sq_index``
     - out
     - ``SQ_PTR_W``
     - the store's entry
   * - ``stres_fault``
     - out
     - 4
     - fault code

A faulting load returns data 0 and tag 0, and makes no cache access. A load whose
own translation faults never receives forwarded data. Each load returns exactly
once unless a flush removes it. A load that did not wait returns on the result
port of its own pipe. A load that waited in the load queue returns on either port.
``stres_`` reports every store address once, after its translation or with its
fault. A store that misses in the DTLB reports only after its retry.

Reorder buffer
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rob_lq_alloc``
     - in
     - 2
     - loads allocated this cycle, 0 to 2, at the load queue tail
   * - ``rob_sq_alloc``
     - in
     - 2
     - stores allocated this cycle, 0 to 2, at the store queue tail
   * - ``rob_lq_ready``
     - out
     - 1
     - at least two load queue entries are free and the tag clear has finished
   * - ``rob_sq_ready``
     - out
     - 1
     - at least two store queue entries are free and the tag clear has finished
   * - ``rob_lq_retire``
     - in
     - 2
     - loads retired this cycle, 0 to 2, the oldest first
   * - ``rob_sq_retire``
     - in
     - 2
     - stores retired this cycle, 0 to 2, the oldest not yet retired first
   * - ``rob_flush_valid``
     - in
     - 1
     - remove the youngest entries of both queues
   * - ``rob_flush_lq_index``
     - in
     - 6
     - new load queue tail
   * - ``rob_flush_sq_index``
     - in
     - ``SQ_PTR_W``
     - new store queue tail
   * - ``rob_violation_valid``
     - out
     - 1
     - a returned load may hold a stale value, one cycle
   * - ``rob_violation_lq_index``
     - out
     - 6
     - the oldest load flagged
   * - ``rob_sq_empty``
     - out
     - 1
     - no store queue entry is allocated, so every store has been written into
       the cache

Both queues start empty with their pointers at 0 after a core reset. You allocate
only while the ready of that queue is 1, and the allocated entries are the next
ones at the tail, which you track yourself. Allocation counts are ignored in a
cycle with ``rob_flush_valid``.

Retire a load only after the cycle of its result. Retire a store only after its
``stres_`` with fault 0 and its ``sd_`` transfer. A retired store stays in its
entry until it drains, in program order, and ``rob_sq_empty`` rises once the
queue has no entry left. Use ``rob_sq_empty`` to sequence fences. It does not make a load and a store
atomic against other cores (specification, Memory model). A
retired store that is alone in the queue, whose line the cache holds in E or M,
drains within 64 cycles of its retirement whatever the load traffic.

A flush removes the load queue entries in [``rob_flush_lq_index``, tail) and the
store queue entries in [``rob_flush_sq_index``, tail). Either index may equal its
tail. Never remove a retired store. Retire counts in the flush cycle are applied.
From the cycle after the flush, no output names a removed entry. In the flush
cycle itself the result and violation ports may still name a removed entry, and
you ignore those. Issue and store data transfers for removed entries in the flush
cycle are dropped. In the cycle after a flush, ``rob_sq_ready`` and
``rob_sq_empty`` still count the removed store entries.

``rob_violation_`` names a returned load that may have read a stale value. You
flush from that load (or an older one) before you retire it, and issue it again.
A report can repeat. When a report names a load that you retire in the same
cycle, a younger load may be flagged too and is not reported again, so flush
from the oldest load that you do not retire in that cycle. The rules that flag a load are in the tables below.

DTLB
----

``dtlb_req0_`` and ``dtlb_rsp0_`` serve load pipe 0, ``dtlb_req1_`` and
``dtlb_rsp1_`` load pipe 1, ``dtlb_req2_`` and ``dtlb_rsp2_`` the store pipe.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``dtlb_reqK_valid``
     - out
     - 1
     - a lookup, from flops
   * - ``dtlb_reqK_vpn``
     - out
     - 52
     - ``VA[63:12]``
   * - ``dtlb_reqK_store``
     - out
     - 1
     - 1 for the store pipe (``K`` = 2), 0 for the load pipes
   * - ``dtlb_rspK_hit``
     - in
     - 1
     - the page translates
   * - ``dtlb_rspK_ppn``
     - in
     - 36
     - ``PA[47:12]``, used when ``hit`` is 1
   * - ``dtlb_rspK_fault``
     - in
     - 1
     - the access faults (fault code 6)
   * - ``dtlb_wake``
     - in
     - 1
     - a finished walk's entry now answers lookups, one cycle

The DTLB answers every lookup in the next cycle, on the same port. The answer is a
hit (``hit`` 1, ``fault`` 0), a fault (``hit`` 0, ``fault`` 1) or a miss (both 0).
Both at 1 is not allowed. Answers in cycles without a lookup in the cycle before
are ignored. On a miss the DTLB walks on its own. A replayed load whose page is
already physical sends no lookup.

``dtlb_wake`` is pulsed in the first cycle in which the walked entry can answer,
so a lookup sent in the wake cycle or later hits. Every miss answer is woken by
the first ``dtlb_wake`` in the same cycle or later: the LSU then sends the lookup
again. The DTLB must follow every miss answer with a ``dtlb_wake`` once a walk
for that page has finished. A load woken this way that then hits in the DTLB and
the cache returns within 50 cycles of the wake. A woken store takes one cycle of
``st_ready`` for its retry, sends its lookup within two cycles after that cycle,
and reports on ``stres_`` three cycles after the lookup.

L2 channels
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``l2_req_valid``
     - out
     - 1
     - a request
   * - ``l2_req_kind``
     - out
     - 2
     - 0 GetS, 1 GetM
   * - ``l2_req_addr``
     - out
     - 42
     - line address ``PA[47:6]``
   * - ``l2_req_mshr``
     - out
     - 2
     - the MSHR that waits for the fill
   * - ``l2_req_credit``
     - in
     - 1
     - the L2 returns one request credit
   * - ``l2_fill_valid``
     - in
     - 1
     - a fill beat
   * - ``l2_fill_mshr``
     - in
     - 2
     - the MSHR of the request
   * - ``l2_fill_beat``
     - in
     - 2
     - granule number, 0 to 3 in order
   * - ``l2_fill_data``
     - in
     - 128
     - the granule's bytes
   * - ``l2_fill_tag``
     - in
     - 1
     - the granule's tag
   * - ``l2_fill_state``
     - in
     - 2
     - granted state, the same on every beat of a fill
   * - ``l2_fill_last``
     - in
     - 1
     - 1 on beat 3
   * - ``l2_fill_credit``
     - out
     - 1
     - the LSU returns one fill credit
   * - ``l2_wb_valid``
     - out
     - 1
     - a writeback beat
   * - ``l2_wb_kind``
     - out
     - 2
     - message kind
   * - ``l2_wb_addr``
     - out
     - 42
     - line address
   * - ``l2_wb_beat``
     - out
     - 2
     - granule number, 0 to 3 in order, 0 for one-beat kinds
   * - ``l2_wb_data``, ``l2_wb_tag``
     - out
     - 128, 1
     - the granule's bytes and tag, meaningful for kinds 0 and 2
   * - ``l2_wb_credit``
     - in
     - 1
     - the L2 returns one writeback credit
   * - ``l2_inv_valid``
     - in
     - 1
     - an invalidation
   * - ``l2_inv_kind``
     - in
     - 2
     - 0 invalidate, 1 downgrade
   * - ``l2_inv_addr``
     - in
     - 42
     - line address
   * - ``l2_inv_credit``
     - out
     - 1
     - the LSU returns one invalidation credit

The LSU guarantees the following.

* It has at most one request outstanding per MSHR and per line, and a request
  stays outstanding until its fill is installed. It sends nothing on ``l2_req``
  or ``l2_wb`` before its tag clear has finished.
* It returns fill credits in the order of the beats, and returns the credit of a
  fill's last beat only after the row write that installs the line.
* The beats of one writeback message are sent in order with no other message
  between them, and they may have gaps.
* Every replaced valid line is reported, a line in M by kind 0 and a line in S or
  E by kind 1, so the L2 always knows which lines the cache holds. A message
  starts only when every ``l2_wb`` credit has come back, so the L2 has applied
  the message before it, and a request for a line waits until the L2 has applied
  that line's eviction, which is when every ``l2_wb`` credit is back.
* Every invalidation gets exactly one acknowledgement, kind 2 when the line was in
  M and kind 3 otherwise. An M line that is downgraded goes to S after sending its
  data, and an E line goes to S without data. An invalidation is not taken while
  an eviction has beats left to send, so the acknowledgement never passes it. An
  acknowledgement already queued is sent before the next eviction.
* It returns the credit of an invalidation when it takes the invalidation, within
  64 cycles of the transfer provided the L2 keeps ``l2_wb`` credit available and
  returns each ``l2_wb`` credit within 8 cycles of its beat.

The L2 must guarantee the following.

* Every request gets one fill of four beats, in order 0 to 3, with ``last`` on beat
  3 and the same state on every beat. Gaps between beats are allowed, and the
  beats of two fills never interleave.
* A GetM is granted M. A GetS is granted S, E or M.
* It sends no fill and no invalidation before the LSU's tag clear has finished.
  This holds when it shares ``rst_n``, because it then records no line in this
  cache.
* It sends an invalidation only for a line that it records in this cache. From
  the cycle in which it takes a request for a line until the LSU has returned the
  credit of that fill's last beat, it sends no invalidation for that line.
* It takes a request for a line only when no invalidation of that line to this
  LSU is waiting for its acknowledgement. A request that arrives earlier waits in
  the L2 until the acknowledgement has been received.
* It returns an ``l2_wb`` credit only after it has applied that beat, so a message
  whose credits are all back has taken effect in the L2.

Register ring
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ring_in_valid``, ``ring_out_valid``
     - in, out
     - 1
     - a packet
   * - ``ring_in_write``, ``ring_out_write``
     - in, out
     - 1
     - 1 write, 0 read
   * - ``ring_in_ack``, ``ring_out_ack``
     - in, out
     - 1
     - set by the node that answers the packet
   * - ``ring_in_addr``, ``ring_out_addr``
     - in, out
     - 8
     - register address
   * - ``ring_in_data``, ``ring_out_data``
     - in, out
     - 32
     - write data, or read data once answered
   * - ``ring_node_id``
     - in
     - 4
     - this node's number on the ring, tied to a constant by the processor

Every packet leaves on ``ring_out_`` one ``ring_clk`` cycle after it arrives on
``ring_in_``, unchanged unless this node answers it. The pass-through register has
no reset, so ``ring_out_`` copies ``ring_in_`` of the previous cycle even during a
ring reset. The node answers a packet with valid 1, ack 0, address bits [7:4]
equal to ``ring_node_id`` and address bits [3:0] from 0x0 to 0x5, and only outside
its reset. Packets for other node numbers, and for offsets 0x6 to 0xF, pass
unchanged. ``ring_node_id`` must be held constant whenever ``ring_rst_n`` is high. The answer sets ack to 1, and for a read puts
the register value in data. A write keeps its data. Packets that arrive with ack 1
pass unchanged. Unused register bits read 0, and writes to them and to read-only
registers are acknowledged and ignored.

.. list-table:: Ring registers
   :header-rows: 1
   :widths: 9 18 8 8 57

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x0
     - CTRL
     - RW
     - 0x7
     - bit 0 forwarding enable, bit 1 speculative load enable, bit 2 counter enable
   * - 0x1
     - SNAPSHOT
     - RW
     - 0
     - write (any data): request a snapshot. Read bit 0: 1 when the last requested
       snapshot is complete
   * - 0x2
     - SQ_FULL_CYCLES
     - RO
     - none
     - cycles after the tag clear in which ``rob_sq_ready`` is 0
   * - 0x3
     - BLOCKED_FWD
     - RO
     - none
     - blocked forwards
   * - 0x4
     - FALSE_PARTIAL
     - RO
     - none
     - false partial matches
   * - 0x5
     - ORDER_CLEARS
     - RO
     - none
     - cycles with ``rob_violation_valid`` 1

The counters are 32 bits wide, count in ``clk`` while the counter enable is 1,
wrap at 2\ :sup:`32`, and clear on a core reset. Each load pipe can add one to
BLOCKED_FWD and to FALSE_PARTIAL per cycle. A blocked forward is a load whose
picked store is translated with an equal PPN but may not forward to it, because
forwarding is disabled or the overlap is not one that forwards. A false partial
match is a load whose picked store is translated with a different PPN. A load that
faults or that waits for an older store address is counted in neither. A load
counts again each time it meets the condition.

The address of a register is ``ring_node_id`` times 16 plus its offset, so node 4
has CTRL at 0x40. To read the counters, write SNAPSHOT, read it until bit 0 is 1,
and then read offsets 0x2 to 0x5. They then hold the four counts of one ``clk`` cycle between your
write and that read. Bit 0 reads 0 after a ring reset until the first snapshot
has completed, and 0 while one is pending. A write to SNAPSHOT while a snapshot is
pending is acknowledged and ignored. A counter read before the first snapshot
returns an undefined value.

A write to CTRL takes effect in the core two to four ``clk`` cycles after the
``ring_clk`` edge that writes it. Each load uses one value of each enable for its
whole passage through LS3. Disabling forwarding makes loads wait for the store
to drain where they would have forwarded. Disabling speculative loads makes a
load wait while any older store has no address. Neither changes a returned value.

Timing relations
----------------

Load-to-use is counted from the edge that captures the load issue to the edge at
which the bypass network captures the result.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Relation
     - Cycles
   * - load issued in cycle *t* that hits or forwards without waiting, or faults:
       ``ldresN_valid``
     - *t* + 6 (load-to-use 6)
   * - load issued in cycle *t*: ``dtlb_reqN_valid``
     - *t* + 2 (free for a load that faulted in the address unit)
   * - store issued in cycle *t* that hits or faults in the DTLB, or faults in the
       address unit: ``stres_valid``
     - *t* + 5
   * - store issued in cycle *t*: ``dtlb_req2_valid``
     - *t* + 2 (free for a store that faulted in the address unit)
   * - DTLB lookup in cycle *u*: its answer
     - *u* + 1
   * - store address whose broadcast flags a returned load: ``rob_violation_valid``
     - the cycle of its ``stres_valid``
   * - ``rst_n`` sampled high: every ready 1
     - after 64 to 70 cycles (the tag clear, ``init_done`` inside the LSU, takes
       64)
   * - two hitting loads in one cycle with different ``PA[6]``
     - both at *t* + 6, so two loads a cycle
   * - ``ring_in_`` to ``ring_out_``
     - one ``ring_clk`` cycle

After a core reset, wait for the ready outputs rather than count cycles. A
transfer in the first cycle in which a ready is 1 is accepted.

Where requests meet
-------------------

.. list-table:: Cache and queue resources
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - two loads reach their tag read (LS3) in one cycle with the same ``PA[6]``
       (one tag bank)
     - pipe 0 reads first. Pipe 1's load replays and returns later on either
       port. Both values are correct.
   * - a load and a drain in one bank
     - the drain uses cycles that no load uses. Once the store at the head has
       waited 16 cycles, or its row hold has started, it goes first and the load
       replays. The load returns the store's bytes either way, by forwarding
       before the drain's data write and from the cache after it.
   * - a load and a refill write, invalidation or victim read in one bank
     - these go first and the load replays.
   * - a load whose tag row changes between its tag read and its compare
     - the load replays, and never reports a miss from the old row.
   * - two misses to one line
     - one request. Both loads return after its install.
   * - a miss with no MSHR or no request credit free
     - the load waits and no request is sent until both are available.
   * - ``sd_`` writes the entry that a load wants to forward from
     - the load forwards in the same or a later round. A load that has found the
       entry without data wakes when ``sd_`` writes it, also when the write comes
       in any cycle between the load's search (LS2) and the load queue's record
       of the wait.
   * - the store that a load must wait for drains while the load is still in
       its pipe
     - the load wakes as if the drain had come after the load queue recorded the
       wait, and never waits for an event that has already passed.

.. list-table:: Stores against younger loads
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - a store address and a younger load to overlapping bytes, at any issue
       distance
     - if the store's entry has its address by the load's search (LS2), the load
       forwards or waits by the forwarding rules. Otherwise the store's broadcast
       finds the load. A load that has not returned replays. A returned load that
       did not forward from a store younger than this one is flagged. The load
       never keeps a value older than the store's.
   * - overlap for the broadcast
     - same granule ``VA[11:4]`` and at least one common byte. Page numbers are
       compared only where both are physical, so a load whose page is still
       virtual counts as overlapping.
   * - a store's ``stres_`` and the ``rob_violation_`` that its broadcast causes
     - the same cycle. The report names the oldest flagged load, which is no
       younger than any load that this store flagged, so the store can never
       retire with a younger load ahead of the report.
   * - a load that a store broadcast flags, and a flush from that load in the
       same cycle as the report
     - the flush wins, and the reissued load searches the store queue again.

.. list-table:: Forwarding (youngest older store that overlaps on ``VA[11:0]``)
   :header-rows: 1
   :widths: 36 64

   * - Picked store
     - Load outcome
   * - none
     - reads the cache
   * - same PPN, forwarding enabled, a 16-byte load and a 16-byte store in the
       same granule, data arrived
     - forwards all 16 bytes. The tag is the store's written tag if the load has
       permission bit 2, else 0
   * - same PPN, forwarding enabled, a load of 1 to 8 bytes inside the store's
       bytes, data arrived
     - forwards its bytes with the tag 0
   * - same PPN and would forward, data not arrived
     - waits until ``sd_`` writes the store's data, then forwards
   * - same PPN, any other overlap, or forwarding disabled
     - blocked forward: counted, waits until that store has drained
   * - different PPN
     - false partial match: counted, waits until that store has drained
   * - page still virtual
     - waits until that store has drained
   * - any, with speculative loads disabled and some older store without an
       address
     - waits until an older store address arrives, then searches again
   * - any, when the load's translation faults
     - returns fault 6 without forwarded data

A load that forwards needs no cache hit, and returns at *t* + 6 also when its
line is absent.

.. list-table:: L2 races
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - an invalidation of a line in the cache
     - applied after any drain that holds the row. For an invalidate (kind 0),
       loads to the line that have not returned replay, and returned loads to the
       line that are not retired are flagged, including loads that forwarded from
       a store. The report comes no later than the first beat of the
       acknowledgement. A downgrade (kind 1) flags no load. The acknowledgement
       carries the drained bytes when the line was in M.
   * - an invalidation of a line with a miss outstanding that the L2 has not yet
       taken
     - acknowledged at once with kind 3, because the line is absent (a line in S
       is released when its upgrade request is allocated). It flags no load.
       Returned loads of a line in S are flagged, as by a victim claim, when its
       upgrade request releases it. The later fill installs the state it grants.
   * - an invalidation of a line whose request the L2 has taken
     - cannot occur. The L2 holds it back until the credit of the fill's last
       beat, which comes after the install, and it then applies to the installed
       line.
   * - an invalidation of a line whose eviction is in the writeback buffer or on
       ``l2_wb``
     - the eviction is sent complete, then the acknowledgement follows as kind 3.
   * - an invalidation and the victim claim of the same line
     - the row read-modify-writes run one after the other in either order. If
       the invalidation runs first, the way is already I and no eviction is sent.
       If the claim runs first, the eviction is sent and the acknowledgement
       follows as kind 3.
   * - a refill and a drain to the same set
     - the victim claim and the install row write wait for a drain's row hold.
       The drain never writes a claimed way. The store's bytes stay in the
       line, or leave in its later dirty eviction.
   * - loads and drains to a claimed victim while fill beats arrive
     - the claimed way never hits. A load to the old line misses and returns the
       old line's data after it is fetched again, and never the new line's bytes.
   * - a miss, a drain or an invalidation of a dirty victim between its claim
       and its copy into the writeback buffer
     - the victim counts as held from its claim until the L2 has applied its
       eviction, as a line in the writeback buffer does. A request for it waits
       until every ``l2_wb`` credit is back, so the load returns the evicted
       bytes. An invalidation of it is answered after the eviction has been
       sent, as kind 3.
   * - an invalidation of a line right behind the last fill beat of a miss
       that a drain or a load is waiting for
     - the installed line keeps the invalidation back until the waiting drain
       has written its store, or, for a load miss, until a waiting load has made
       one access to it or 32 cycles have passed. A drain that waits for its GetM therefore writes its store before
       another core can take the line, and two cores that write one line take
       turns instead of taking it from each other forever.
   * - the victim claim and returned loads to the victim line
     - the claim searches the load queue by line as an invalidation does, so
       returned and unretired loads to the victim are flagged, including loads
       that forwarded from a store.

.. list-table:: Flush against operations in flight
   :header-rows: 1
   :widths: 36 64

   * - Operation of a removed entry
     - Outcome
   * - load in LS0 to LS6, waiting in the load queue, or woken
     - dropped without a result. Its DTLB answer is ignored.
   * - load that has returned
     - its entry is freed and it is never flagged.
   * - store address in ST0 to ST5, or waiting for its retry
     - dropped without ``stres_`` and without broadcast effects. A violation
       that only its broadcast caused is not reported. Its DTLB lookup, first or
       retried, can still go out in the flush cycle, and the answer is ignored.
   * - ``sd_`` data already written
     - discarded with the entry.
   * - miss with an outstanding request
     - the request and fill complete and the line is installed. No result.
   * - retired store, drain in progress, refill, eviction, invalidation
     - not affected.

.. list-table:: DTLB, resets and the ring
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - a miss answer in the cycle of ``dtlb_wake``, or in an earlier cycle
     - the operation is woken by that wake and looks up again.
   * - a miss answer in the cycle after ``dtlb_wake``
     - waits for the next wake.
   * - ``rst_n`` low in mid-traffic
     - every core-domain operation is dropped without a result. From the third
       edge of ``clk`` after ``rst_n`` falls until the tag clear has finished,
       every valid, ready and credit output is 0 and ``rob_sq_empty`` is 1. The
       cache is cleared, so lines in M are lost. The L2 is reset with the LSU.
       The counters clear. The ring node keeps answering, CTRL keeps its value,
       and the counter registers read the last snapshot. A snapshot pending when
       the reset begins completes, with counts from before or after the clear.
   * - ``ring_rst_n`` low in mid-traffic
     - packets keep passing with one cycle of delay, and packets to this node's
       registers pass unanswered with ack 0. CTRL returns to 0x7, so the core sees every
       enable set two to four ``clk`` cycles later. A pending snapshot is
       abandoned. Core traffic continues.
   * - a ring packet in the first cycles after ``ring_rst_n`` rises
     - a packet that the node takes at one of the first three ``ring_clk`` edges
       after the rise is answered or visibly unanswered (ack 0). Later packets
       are answered.
   * - a ring read while the core domain is in reset
     - answered. CTRL and SNAPSHOT read normally, and the counter registers read
       the last snapshot.
