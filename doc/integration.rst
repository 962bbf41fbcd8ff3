Integration notes
=================

The LSU is delivered as one hard block, ``lsu``, placed once in each core. It sits
between the core's scheduler and reorder buffer on the west and south, its DTLB on
the north and its private L2 on the east, and it talks to all of them on the core
clock. This page lists what you must provide around it. The port behaviour itself
is in `Interface <interface.html>`__.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Port
     - Period
     - Source
   * - ``clk``
     - 1.2195 ns
     - the core clock that also runs the scheduler, reorder buffer, DTLB and L2.
       Every interface is timed as a single-cycle path to or from that clock at
       the block boundary, with the outside shares given in the interface page.
   * - ``ring_clk``
     - 10 ns
     - the register ring's clock, asynchronous to ``clk``. If you derive it by
       division, deliver the divided clock itself (or its phase) on this port,
       because the ring ports are timed against it.
   * - ``scan_clk``
     - 10 ns
     - the tester's shift clock. It is used only while ``scan_mode`` is 1.

Each clock enters on the south edge and drives its own tree inside the block. The
port budgets count from the mean clock arrival at the block's port registers, and
they assume that every port register lies within 5% of the period of that mean
(61.0 ps for ``clk``). Balance your tree to the block's clock pins so that the
block's mean insertion delay below matches the arrival at the registers on the
other side of each interface. If it differs, take the difference out of the
interface budgets, and tell the block owner if it exceeds a few tens of
picoseconds.

The insertion delays, from the clock pin to the mean of the port registers, are
``signoff``'s on the 820 MHz final database of release 1.1, the twelfth
route (``runs/twelfth_route.rst``, b0492b8). The 850 MHz revision keeps the
same clock trees. Release 1.0 (``runs/tenth_route.rst``) gave the same
figures to 0.1 ps but for ``ring_clk``, which arrived at 448.8, 337.8 and 276.2 ps
there, since a hold repair of that release had swapped six of its tree
buffers to SLVT:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock and mode
     - SS
     - TT
     - FF
   * - ``clk``, functional
     - 442.2 ps
     - 335.8 ps
     - 276.0 ps
   * - ``ring_clk``, functional
     - 462.0 ps
     - 345.4 ps
     - 279.8 ps
   * - ``scan_clk``, shift
     - 478.5 ps
     - 361.8 ps
     - 295.8 ps

On that database every port register of ``clk`` lies within 47.7 ps of the
mean at SS, 44.8 ps at TT and 46.9 ps at FF (``signoff`` clocks), inside
the 61.0 ps that the budgets assume (58.8 ps at 850 MHz); the 49 port
registers of ``ring_clk`` lie within 0.9 ps of theirs.

Release 1.1 meets hold at FF by +5.9 ps in functional mode and +5.0 ps
in shift mode at 820 MHz, and by +5.9 and +4.6 ps at 850 MHz
(``runs/twelfth_route.rst``); release 1.0 met it by +1.1 ps. Any
chip-level effect on the block's clock arrivals or on the input ports'
minimum delays, such as a clock pin reached earlier than the mean
insertion delay above assumes, comes out of that margin, so keep the
chip's clock skew to the block's pins inside the port budgets' hold
figures.

Resets
------

``rst_n`` must be the same reset as the L2's, released in the same ``clk`` cycle.
The LSU keeps no state across a reset: its cache is cleared, lines in M are lost,
and its L2 credit counters restart. An L2 that kept its state would record lines
that the cache no longer holds, and the two sides' credit counts would disagree,
so a reset of the LSU alone is not supported. The scheduler and reorder buffer
must be reset with it as well, because both queues restart empty with their
pointers at 0.

``ring_rst_n`` belongs to the ring and may be asserted on its own at any time. The
core keeps working, and the control register returns to its reset value (every
enable set).

Both resets may be asserted asynchronously. Each is synchronized inside the block,
so hold it low for at least four cycles of its own clock with the clock running.
After ``rst_n`` is released, the block clears its tag banks for 64 cycles and
keeps every ready output at 0 until then.

Register ring
-------------

Tie ``ring_node_id[3:0]`` on the south edge to the core's number, a different
constant for each LSU on one ring. The node answers addresses whose upper four
bits equal it, so on a ring of 16 cores the node of core 5 has its registers at
0x50 to 0x55. The input is timed like the other ring inputs, against
``ring_clk``. It may change only while ``ring_rst_n`` is low, because the node
compares it with every packet's address.

Scan
----

The block has 16 scan chains, with ``scan_in[15:0]`` and ``scan_out[15:0]`` on
the south edge. Chains 0 to 14 hold the core domain's flops, 720 or 721 each, and
chain 15 holds the 51 flops of the ring domain, so no chain mixes the two clock
domains. The first stages of the synchronizers are on no chain, and no chain ends
on a second stage. Every scan flop drives its successor from an inverting output,
so a chain of odd length inverts the shifted bits. The chains are stitched in the
layout, so the RTL and the synthesized netlist have none. In the functional mode
``scan_in[15]`` and ``scan_out[15]`` are timed against ``ring_clk`` and the other
chains' ports against ``clk``.

To enter shift mode, set ``scan_mode`` and ``scan_enable`` to 1 and clock
``scan_clk``. The clock muxes are plain selects, so switching ``scan_mode`` while a
clock runs can glitch the trees. This only corrupts state that the shift replaces
anyway, but stop ``clk`` and ``ring_clk`` first if your tester needs clean edges.
Scan ports are timed at 40% of ``scan_clk``. Only shift is constrained as a test
mode. Capture cycles with ``scan_enable`` at 0 are not signed off separately.

To leave scan mode, set ``scan_enable`` and ``scan_mode`` to 0, run both
functional clocks, and assert both resets. The shift leaves the flops and the tag
banks in an arbitrary state, and only the reset and its tag clear make the cache
consistent again.

DTLB
----

The DTLB must answer each of the three lookups in the next cycle, within 45% of
the period, with a hit, a fault or a miss, and never with hit and fault together.
It walks on a miss by itself, and it pulses ``dtlb_wake`` in the first cycle in
which the walked entry answers lookups. Every miss answer must be followed, in the
same cycle or later, by a wake once a walk for that page has finished, otherwise
the load or store that missed waits for ever. The ``store`` bit of each lookup
lets the DTLB apply the page's write permission, and it reports a violation as a
fault.

L2
--

The L2 must be private to this core and inclusive of its cache. It shares
``rst_n`` and ``clk`` with the LSU. Its channel obligations (fill order and
interleaving, granted states, when it may invalidate a line, and the order in
which it handles ``l2_wb`` and ``l2_req``) are listed in the interface page,
together with the credit counts. The LSU reports every line it replaces, clean or
dirty, so the L2 can filter its invalidations by presence.

Reorder buffer and scheduler
----------------------------

The reorder buffer is timed like the scheduler, with 50% of the cycle for its
inputs and 55% for its outputs. It must treat ``rob_violation_`` as a request to
flush from the named load, and it must not decide a retirement in the same cycle
in which it sees the ``stres_`` that permits it. Both hold when it registers these
outputs before use, which the budget already requires.

Physical data
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - outline
     - 222.6 x 171.2 um before the first synthesis, recomputed from it and fixed
       at RTL freeze
   * - pins
     - west and east on M4 and M6, north and south on M5 and M7
   * - routing
     - signals on M1 to M7. M8 and M9 carry only the power mesh
   * - outline (fixed)
     - die 245.538 x 190.080 um, core 241.218 x 185.760 um
   * - supply
     - VDD and VSS pins on the M9 straps, 2 um wide at 10 um pitch, VSS 5 um
       beside VDD. M8 straps of the same size cross the whole block, banks
       included
   * - supply bumps assumed
     - a 50 um lattice for each rail, 16 um pads, the VSS lattice offset by
       half a pitch in both directions and the VDD lattice centred on the die,
       each bump feeding the M9 straps under its pad at three points
   * - static IR drop
     - 3% of the supply from those feed points, with the specification's
       macro power. ``signoff`` finds 1.55% (10.9 mV) on the worse rail with
       the workload at 820 MHz, and 1.61% (11.2 mV) at 850 MHz
       (``runs/twelfth_route.rst``, as on ``runs/ninth_route.rst``). The chip's bumps and grid above must keep their own drop
       to the feed points within their share of the chip's budget, because
       the drops add.

The drop analysis rests on the bump lattice above. It is an assumption about
the chip, not part of the block: if the chip's bumps fall elsewhere or
farther apart, the block's drop must be judged again with them, and the mesh
may need the chip's straps to land on it at more points.

The block's area counts sixteen times in the die, once per core.

Timing models and estimates
---------------------------

The two SRAM macros have typical-only Liberty views (0.7 V, 25 C). Sign-off
derates them by 10% at the slow and fast corners, but no slow or fast
characterization exists, so every figure that rests on them is an estimate: the
LS3 to LS5 stage timing, the hold repair at the macro inputs, the macro power and
the IR drop. Treat the timing abstract of paths that start or end at a macro the
same way.

``make views`` writes the hand-off views of each revision, to ``build/views/820``
and ``build/views/850`` (``make views-820`` and ``make views-850`` build one): ``lsu.gds``,
``lsu.lef``, ``lsu.v``, and for each of SS, TT and FF a timing model
``lsu_<corner>.lib``, parasitics ``lsu_<corner>.spef`` and standalone functional
constraints ``lsu_func_<corner>.sdc``. The timing models hold the block's nominal
timing without its 5% OCV, so they read setup and hold up to about 50 ps
optimistic at SS. Each output carries one clock-to-output arc, from its longest
path, so the models cannot judge hold at the block's edge. Take hold across the
boundary from flat timing. ``runs/views.rst`` compares the models with flat
timing. ``make views VIEWS_INPUT=build/eco/round_1
VIEWS_SDC=constraints/lsu_func_850.sdc VIEWS_OUTPUT=build/views/850`` writes
the same set for the 850 MHz database.

The 850 MHz database
--------------------

Two databases are delivered. The first stepping ships the signed-off 820 MHz
database. The 850 MHz database, for the next stepping's top bin, is made from it
by timing ECO rounds and has its own sign-off configuration
(``signoff/lsu_850.toml``) with the same limits, a ``[frozen]`` table and a
period goal of 1.1765 ns. It keeps the RTL, logic function, outline, pins, macro
placement, power grid and the clock tree above the leaf buffers of the 820 MHz
database. Each ECO round may resize, swap the threshold voltage of, buffer or move
cells, touching at most 4% of the instances in all, and each round is proved
equivalent to the frozen netlist. The two databases therefore have the same LEF,
and differ only in their timing abstracts, netlists and parasitics.

What the block does not do
--------------------------

* Atomic operations between cores (review finding R28, open). The ports have
  no load that holds its line against invalidation until its store drains,
  and no reservation result for a store-conditional. A read-modify-write
  that the core builds from a load and a store after waiting for
  ``rob_sq_empty`` is atomic against this core's own accesses only: another
  core can take the line between the load's return and the store's drain,
  and one update is lost. Do not build locks or shared counters on it until
  the ports exist (specification, Memory model).
* Uncached or device accesses. Every access is to cacheable memory and goes
  through the data cache; there is no path that bypasses it.
* Accesses that cross a 16-byte granule. They fault as misaligned, and the
  core must split them.
* A reset of the LSU alone. ``rst_n`` must reset the L2, the scheduler and
  the reorder buffer in the same cycle (Resets, above).
* Hold at the block's edge from the timing models. Each output carries one
  clock-to-output arc, from its longest path, so hold across the boundary
  must come from flat timing (Timing models and estimates, above).
* Slow and fast SRAM timing. The macros have typical-only views, so paths
  through them are estimates at SS and FF.
