Ouse-LSU specification
======================

Ouse-LSU is the load-store unit of one core of a capability-protected RV64
out-of-order processor. Each cycle it takes two loads, one store address and one
store data beat from the scheduler, translates their addresses through the core's
DTLB, and returns up to two load results to the bypass network. It holds a 32 KB,
4-way, write-back data cache that is kept coherent with the core's private,
inclusive L2. It is built flat as one level, ``lsu``, in ASAP7. The first stepping
runs at 820 MHz (1.2195 ns) and the ECO database at 850 MHz (1.1765 ns), both at
the slow corner (0.63 V, 100 C).

Every load and store first passes an address unit, which adds base and offset and
checks the result against the bounds and permissions of the base capability. A
violation returns a fault code and makes no access. Loads search the older stores
of the store queue and read the cache in parallel. Stores wait in the store queue
until the reorder buffer retires them, and then drain into the cache in program
order. The port-level behaviour is specified in `Interface <interface.html>`__, and
the module boundaries in `Microarchitecture and unit interfaces
<microarchitecture.html>`__.

Memory model
------------

The LSU implements RVTSO (Ztso). The one reordering it allows is a load that
passes an older store to another address, and a load reads its own core's stores
before other cores can see them by forwarding from the store queue, as
"Store Buffers: Where Your Writes Wait" describes in its section "Store forwarding,
and the illusion it maintains". The other orders are kept as follows.

* Stores become visible in program order, because they drain in order and only
  into a line held in E or M.
* A load that has read a value that a later invalidation or eviction makes stale,
  while it is not yet retired, is reported on ``rob_violation_`` and executed
  again. This keeps load-to-load order.
* A load that has executed ahead of an older store to the same bytes is caught by
  the store's address broadcast and executed again.

Fences are sequenced by the core, which waits for ``rob_sq_empty``. Waiting for
``rob_sq_empty`` orders an atomic operation against this core's own accesses only.
The ports have no load that holds its line against invalidation until its store
drains, and no reservation result for a store-conditional, so a read-modify-write
built from a load and a store is not atomic against another core: between the
load's return and the store's drain another core can take the line and write it,
and one of the two updates is lost. Atomic operations between cores are an open
finding (R28 in `Design review <design_review.html>`__) and need new ports.
Every access is to cacheable memory. An access that crosses a 16-byte granule
faults as misaligned.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.2195 ns (ECO database 1.1765 ns)
     - everything but the ring node
   * - ``ring_clk``
     - 10 ns, asynchronous
     - ring node registers
   * - ``scan_clk``
     - 10 ns, asynchronous
     - both trees, shift mode only

Two clock muxes feed the core tree and the ring tree from ``scan_clk`` while
``scan_mode`` is 1. Each reset (``rst_n`` for the core, ``ring_rst_n`` for the
ring) is synchronized by two flops in its own domain and then used as a
synchronous reset, because the ASAP7 scan flops have no asynchronous reset. In
scan mode both synchronized resets are held inactive, so that the shift is not
disturbed.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_enable``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk``, ``ring_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``

Every flop except the first stages of the synchronizers is on one of 16 scan
chains, and no chain mixes the two domains. Every clock gate is an ICG cell with
its test enable on ``scan_enable``.

After the core reset ends, the LSU clears both tag banks, which takes 64 cycles.
Only then does it raise its ready outputs and start its L2 credit counters.

**Core reset alone.** Every operation in the core domain is dropped, the queues
and MSHRs empty, the cache is cleared by the tag clear (lines in M are lost), and
the event counters clear. The L2 shares ``rst_n``, so it restarts with the LSU and
the credit counts of both sides agree. The ring node keeps answering, CTRL keeps
its value, and the counter registers read the last snapshot.

**Ring reset alone.** CTRL returns to 0x7 and a pending snapshot is abandoned.
The pass-through register has no reset, so packets for other nodes keep moving,
and the node answers its own addresses only outside reset. The core sees the
enables change through its synchronizers and carries on.

**Enables in mid-traffic.** Each enable reaches the core through a two-flop
synchronizer, two to four ``clk`` cycles after the ring write, and each load uses
one value for its whole forwarding decision. Turning forwarding off makes loads
that would have forwarded wait until the store has drained. Turning speculative
loads off makes a load wait while an older store has no address. Turning the
counter enable off freezes the counters. None of them changes a returned value,
so you can change any of them at any time.

**Leaving scan mode.** Shifting leaves every flop, and possibly the tag banks,
in an arbitrary state. After shift mode you must assert both resets with
``scan_mode`` at 0 and both functional clocks running, for at least four cycles
of each clock, before any traffic.

Units and sizes
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 56 16

   * - Unit
     - Count
     - Content
     - Cells (estimate)
   * - address unit
     - 3
     - base plus offset, bounds and permission checks in parallel (carry-save
       against ``cap_base`` and ``cap_top``), fault code
     - 4,500
   * - store queue
     - 1
     - ``SQ_DEPTH`` entries of page offset, page number (virtual until
       translated), byte mask, 128 data bits, data-valid bit, granule tag and
       state, two one-cycle searches, forward data, in-order drain
     - 12,500
   * - load queue
     - 1
     - 32 entries of page number, offset, size, state, forwarded-from index and
       wait reason, store, invalidation and victim searches, replay picker
     - 12,000
   * - load pipe
     - 2
     - stage registers, bank arbitration, alignment, sign extension, tag merge,
       fault and replay decision
     - 7,000
   * - tag control
     - 1
     - two tag bank wrappers, way compare, replacement state in flops, row
       read-modify-write
     - 3,500
   * - data bank control
     - 1
     - eight data bank wrappers, address and write data muxes, read-modify-write
       merge
     - 4,500
   * - miss unit
     - 1
     - four MSHRs, refill and writeback buffers, invalidations, four credit
       counters
     - 7,500
   * - store pipe and drain
     - 1
     - store address stages, drain sequencer
     - 1,500
   * - ring node
     - 1
     - control register, counter mirror, snapshot handshake, synchronizers
     - 1,000
   * - event counters
     - 1
     - four 32-bit counters
     - 500

The estimate was about 54,000 synthesized logic cells with about 11,000 flops at
``SQ_DEPTH`` 16. The first synthesis counted 68,248 logic cells at depth 16 and
about 65,100 at depth 12, above the estimate at every depth, so ``SQ_DEPTH`` is 12, the
depth nearest the planned size (`runs/first_synthesis.rst`). The size limit is
100,000 cells, and sign-off allows a synthesized netlist of up to 1.5 times that.
Hold and repair buffers come on top (see the hold budget below).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 8 16 56

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - tag banks, split by ``PA[6]``. Row ``PA[12:7]`` holds the tag, state and
       four granule tags of each of the four ways (164 of 256 bits)
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - data banks. Bank ``{PA[6], PA[5:4]}``, row ``{PA[12:7], way}``

Both macros have one port, no write mask and a registered read output that is
valid only in the cycle after the read. A partial write is therefore a
read-modify-write, and so is every tag row write. One row read-modify-write is in
flight per tag bank, and a later access to that row waits for it. ``PA[12]`` is a
page number bit, so the cache is indexed after translation and has no synonyms.

The macros' Liberty views are typical only (0.7 V, 25 C, 218 ps access, 50 ps
setup and hold). Sign-off derates them by 10%, and every figure that rests on them
is an estimate.

Load pipeline
-------------

Load-to-use is counted from the edge that captures the issue to the edge at which
the bypass network captures the result, and is 6 on a hit or a forward.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - LS0
     - the scheduler drives ``ldN_``, and the LSU captures it
   * - LS1
     - base plus offset, capability checks
   * - LS2
     - ``dtlb_reqN_`` driven from flops. The store queue is searched on
       ``VA[11:0]`` through the youngest-older pick in one cycle, and the load
       queue entry is written
   * - LS3
     - ``dtlb_rspN_`` arrives at 45% of the cycle. The tag bank read is launched
       with ``{PA[12], VA[11:6]}``, the forward match is confirmed on the page
       number and the forward data selected. Faults are final
   * - LS4
     - tag compare, way select, data bank read launched, granule tag taken
   * - LS5
     - bank data selected, aligned, extended and merged with forward data and
       tag into the result flops
   * - LS6
     - ``ldresN_`` driven from flops

Two loads complete per cycle when they use different tag banks (``PA[6]``
differs), which also puts them in different data banks. A load that loses a bank,
misses, misses in the DTLB, or meets an overlap that it may not forward from waits
in the load queue. The replay picker sends the oldest ready waiter back into a
pipe and lowers that pipe's ``ldN_ready`` for the slot it takes. ``dtlb_wake``
wakes the loads that wait on a translation and also those in LS3 and LS4, so a
miss answer that meets the wake is not lost.

Refill writes, invalidations, victim reads and claims, a drain that has started
its row hold, and a drain whose head has waited 16 cycles take their banks ahead
of loads, and a load that loses to them replays. A freed MSHR goes to the drain's
ownership request once it has waited 16 cycles, and otherwise to the oldest load
that waits for one or an older load. The oldest waiting load therefore cannot be
passed indefinitely, so every load, drain, refill and invalidation makes progress.

Stores and forwarding
---------------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - ST0
     - ``st_`` captured
   * - ST1
     - address unit
   * - ST2
     - ``dtlb_req2_`` from flops
   * - ST3
     - ``dtlb_rsp2_`` used, and the store queue entry written with offset, mask,
       size, page number and fault
   * - ST4
     - broadcast to the load queue and both load pipes
   * - ST5
     - ``stres_`` from flops, in the same cycle as any ``rob_violation_`` that the
       broadcast causes

A store that misses in the DTLB keeps its virtual page number in its entry. After
``dtlb_wake`` it takes the slot of a low ``st_ready`` and is translated again.
The broadcast covers every younger load that has a page offset, whether it waits,
is in a pipe from LS2 on, or has returned. An overlapping load that has not
returned replays. One that has returned, and did not forward from a store younger
than the broadcasting one, is an ordering violation. Because ``stres_`` comes no
earlier than that violation, the reorder buffer cannot retire the store and the
load before it sees the violation.

A load forwards from the youngest older store that overlaps it on the page
offset, once the page number confirms the match. A capability load forwards only
from a capability store to the same granule. A load that this one store contains
gets its bytes with the tag cleared. Any other overlap waits until the store has
drained, which "Store Buffers: Where Your Writes Wait" calls a store-forwarding
stall. A page-offset match that the page number refutes is a false partial match
(the 4K aliasing of "Covert Caches: Store Buffer Edition", section "Working Around
It"), and also waits for the store to drain. A load whose own translation faults
never receives forwarded data, which closes the leak that the same article
describes for a faulting load that matches a store's low 12 address bits. If the
picked store's data has not arrived, the load waits on the store's index and
wakes when ``sd_`` writes it.

Retired stores drain in program order in free bank cycles, or ahead of loads once
the head has waited 16 cycles. A drain reads the tag row and needs state E or M,
otherwise its MSHR asks the L2 for ownership with a GetM. It then holds the row
through its data bank write (a read-modify-write unless all 16 bytes are written)
and its tag row write, so that no invalidation or victim claim of the line can
come between them.

Cache and L2 protocol
---------------------

The L2 is private and inclusive. A miss allocates one of four MSHRs, and misses to
one line merge. The miss claims a victim way with a short row read-modify-write
that sets the way to I and reserves it in the replacement flops, so no load or
drain can hit the old line while refill beats overwrite it. A dirty victim is read
into the writeback buffer before beat 0 is written, and the installing row write
follows the last beat. The row lock is not held across the L2 round trip, which
could deadlock against the L2's own invalidation. A miss to a line that is still
in the writeback buffer waits until the L2 has taken it.

Every replaced valid line is reported to the L2 (dirty or clean eviction), so the
L2 knows exactly which lines the cache holds and can filter its invalidations. An
invalidation and a victim claim both search the load queue by line and flag
returned, unretired loads of that line. The four channels are credit-based, with
the message kinds and the races between an invalidation and a miss, an eviction or
a victim claim as given in `Interface <interface.html>`__. The message model and the
model of the pipelines that read a tag row and write it later are described with
their runs and decisions in `Protocol models <protocol.html>`__.

Register ring
-------------

The ring node passes each packet on after one ``ring_clk`` cycle and answers
the six register addresses of its own node number, which the processor gives it
on ``ring_node_id``, so that identical LSUs on one ring answer apart. It holds
the control register (forwarding enable, speculative load enable, counter enable) and a mirror of four event counters:
store-queue-full cycles, blocked forwards, false partial matches and ordering
clears. They correspond to the events that "Covert Caches: Store Buffer Edition"
lists in its section "How to Detect It". The counters count in ``clk``. A toggle
handshake copies them into a holding register, which the ring side reads only
once the handshake has completed.

Floorplan
---------

The core is a rectangle 1.3 wide to 1 tall, and its starting utilization counts
standard cells and macros over the core area.

.. list-table:: Outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - eight data banks, 8 x 16.72 x 84.0
     - 11,236
   * - two tag banks, 2 x 33.25 x 46.8
     - 3,112
   * - cells: 11,000 flops at 0.29 and 43,000 other cells at about 0.09
     - 7,000
   * - total at 56% utilization: 21,348 / 0.56
     - 38,121
   * - core at 1.3 to 1, with a height of (38,121 / 1.3)\ :sup:`1/2`
     - 222.6 x 171.2 um

The first synthesis replaces the cell estimate with the synthesized area and
recomputes the outline, which is then fixed at RTL freeze. Swapping the flops for
scan flops (0.36 um2 instead of 0.29) adds about 800 um2, and hold buffers add 300
to 700 um2, so the routed utilization ends near 59 to 60%.

The RTL is frozen at commit c8e5dd5. The outline below is the one that the 56%
starting utilization of the synthesized cells and the macros gave for the signed-off
database, and the flow keeps it, with that database's pins, for later netlists.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Width x height (um)
     - Area (um2)
   * - die
     - 245.538 x 190.080
     - 46,671.9
   * - core
     - 241.218 x 185.760
     - 44,808.7

After the freeze, every RTL change names its reason in its commit: a report, a
review finding or a failing test.

The macros are placed as follows.

* The eight data banks form a row along the south edge, as four facing pairs
  (left MY, right R0) with a 15 um channel in each pair for its bank logic. The
  row is 4 x (2 x 16.72 + 15) = 193.8 um wide and 84 um tall, flush with the east
  and south edges, which leaves 28.8 um at the west end.
* The two tag banks stand back to back (left R0, right MY) in the middle of the
  north edge, under the DTLB pins. Each bank's 521 pins, one on every M4 track,
  open into the free area beside it, where its compare and row merge sit. A
  facing pair would put 858 nets through one channel.
* The scheduler ports, store queue and address units fill the west. The load
  queue and the load alignment hub sit above the middle of the bank row, under
  the tag banks. The miss unit sits in the north-east, by the L2 pins.
* The bank outputs travel as a chain of 2:1 muxes along the row, 2 x 128 bits
  wide, rather than as 1,024 wires into one point.
* Gaps narrower than 14 um next to macros get placement blockages, because rows
  there get no taps.

.. list-table:: Pins per edge
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Layers
     - Pitch
   * - west (171.2 um)
     - ``ld0_``, ``ld1_``, ``st_``, ``sd_``, ``ldres0_``, ``ldres1_``, ``stres_``
     - 1,109
     - M4, M6
     - 0.154 um
   * - north (222.6 um)
     - ``dtlb_``
     - 277
     - M5, M7
     - 0.80 um
   * - east (171.2 um)
     - ``l2_``
     - 409
     - M4, M6
     - 0.42 um
   * - south (222.6 um)
     - ``rob_``, ``ring_``, clocks, resets, scan
     - 155
     - M5, M7
     - 1.4 um

The west edge is the densest. Its 171.2 um holds 3,566 M4 tracks (48 nm pitch)
and 2,675 M6 tracks (64 nm pitch). With the pins split evenly between the two
layers, a pin sits on about every sixth M4 track and every fifth M6 track.

Power
-----

Rails are on M1 and M2, and vertical M5 straps at 10.8 um pitch lift them to
a mesh of M8 and M9 straps at 10 um pitch. The mesh spans the whole core, banks
included, and its straps are 2 um wide, the widest that the deck allows on those
layers, so that each layer is 40% metal. No signal or clock net is routed above
M7. Over every macro, M5 straps at 4 um pitch cross its M4 supply pins and meet
the mesh's M8 straps.

The static IR drop must stay within 3% of the supply on each rail. Sign-off
measures it at the typical corner, so the budget is 3% of 0.7 V, 21 mV. Each data
bank is taken at 3 mW and each tag bank at 4 mW, added to the macros' own Liberty
power, which is on the safe side. A data bank then draws about 4.3 mA and a tag
bank about 5.7 mA. Supply bumps stand on a 50 um lattice for each rail, with
16 um pads, and feed the M9 straps under them.

Almost all of the drop is in the mesh, between the bumps and the banks, so the
mesh must cross the banks in both directions. When the M8 straps over a bank
ended at its halo, a bank drew its whole current through one M9 strap from the
bump row above it, and the drop reached 8.1% on VDD. The logic needs little: at
about 1 uW per square micron, a rail segment of 5.4 um, half the M5 strap pitch,
carries a few microamperes and loses well under 1 mV. The M5 strap pitch is
therefore set by the signal tracks that its V2 to V4 stacks take at every rail,
not by the drop.

Each via stack from M5 to M8 has three cuts in a row. Its M6 and M7 pads then
close about three signal tracks under each M8 strap instead of all 25, which
keeps M6, the only horizontal signal layer over the banks, open between the
straps. The grid is frozen with the netlist, so it is sized for the 850 MHz
workload.

Timing
------

.. list-table:: Cycle budget at the slow corner
   :header-rows: 1

   * - Item
     - 820 MHz
     - 850 MHz
   * - period
     - 1,219.5 ps
     - 1,176.5 ps
   * - setup uncertainty, 3%
     - 36.6 ps
     - 35.3 ps
   * - left for logic after a 5% derate, (period - uncertainty) / 1.05
     - 1,127 ps
     - 1,087 ps
   * - DTLB answer arrival, 45%
     - 549 ps
     - 529 ps

About 1,120 ps of logic, wire, clock-to-output and setup fit in each stage at 820
MHz, which is about 20 to 25 gate levels at the slow corner. The stages that bind
are listed below, with their estimates at nominal slow-corner delay.

.. list-table:: Binding stages
   :header-rows: 1
   :widths: 10 50 14 13 13

   * - Stage
     - Path
     - Estimate
     - Margin at 820 MHz
     - Margin at 850 MHz
   * - LS2
     - store queue search on the page offset through the youngest-older pick
     - 560 ps
     - 567 ps
     - 527 ps
   * - LS3
     - page number at 549 ps, 150 ps to the tag bank address, 55 ps setup
     - 754 ps
     - 373 ps
     - 353 ps
   * - LS4
     - 240 ps access, 350 ps compare and way select, 55 ps data bank setup
     - 645 ps
     - 482 ps
     - 442 ps
   * - LS5
     - 240 ps access, 2:1 chain along the 193.8 um bank row, alignment,
       extension and merge
     - up to 1,000 ps
     - 127 ps
     - 87 ps

LS5 is the tightest stage. Its wire along the bank row is the least certain part,
so the estimate is kept at the upper end until the first placement measures it.
Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty, must be within 5% of the period (61 ps) before the layout goes on.

Hold and repair buffers
-----------------------

Hold is checked at the fast corner with 8 ps of uncertainty. The macros' 50 ps
hold at 1,448 macro inputs (eight data banks of 138 used inputs and two tag banks
of 172) needs about three to five buffers each, that is 4,300 to 7,200 cells of
0.058 to 0.073 um2. Scan paths from one flop to its neighbour add about 1,000 to
2,500 buffers. The total is about 5,000 to 10,000 cells and 300 to 700 um2,
which is carried on top of the logic estimate. About three quarters of it belongs
in the four bank channels (4 x 15 x 84 um, 5,040 um2 in all, of which it takes
about 5 to 10%) and the rest beside the tag banks. Macro clocks may arrive slightly
early to reduce it, within the port skew limit.

Clock tree skew
---------------

The core tree is built for a spread of register clock arrivals of at most
122 ps at SS, 10% of the period. A path launched by the latest register and
captured by the earliest one loses the whole spread from its cycle, and the
binding stage LS5 keeps only 127 ps of margin at 820 MHz (table above), so a
wider spread would use it up. At FF the tree is about 0.6 times as slow, and
the same tree gives about 75 ps. Registers behind a clock gate arrive one gate
and one or two buffers later than free-running ones, which is most of the
spread. ``make clock-skew`` measures the arrivals at every register on the
tree database, at both corners, with placement parasitics.

The scan chains are stitched by location during placement and reordered by
leaf clock net once the tree is built, so that most scan hops launch and
capture on one leaf buffer, where the spread does not reach them.
