Design review
=============

The architecture of the LSU was reviewed against its requirements before design work
began, by working concrete cases through it and recomputing its budgets. Each
finding below gives the failing case, its severity, the fix now in the
specification (or the reason for none), and the testbench run or flow run that
covers it. A finding stays open until that run exists and passes. Findings R15 to
R22 were found while the interface and the protocol rules were written, each with
a failing case worked through in the same way, and R23 by a sweep of the random
run's seeds. R24 to R28 come from a second review of the plan, which worked cases
through the plan and the requirements without running anything. R29 and R30
come from ``signoff`` and clock tree runs. A status of "passes" names the commit at which every run that covers
the finding passed.

The testbench runs are ``test=workload``, ``test=forwarding``,
``test=store_load_race``, ``test=miss_refill``, ``test=replacement``, ``test=invalidation``,
``test=invalidation_bound``, ``test=invalidation_storm``, ``test=invalidation_flood``,
``test=invalidation_credit_delay``, ``test=mshr_progress``, ``test=reservation_release``,
``test=reservation_order``, ``test=bank_conflicts``, ``test=faults``, ``test=flush``,
``test=ring``, ``test=resets`` and ``test=random``.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 20 8

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - high
     - An older store reaches ST3 while a younger load to the same bytes is in
       LS2 to LS4. The load's search finds no address, and the broadcast misses
       the load because its entry is not yet written or its page is virtual, so
       the load keeps the old value. Invalidations miss loads in LS3 and LS4 the
       same way.
     - The broadcast covers every younger load with a page offset, waiting, in a
       pipe from LS2 on, or returned. A page-offset match against a virtual page
       counts. Invalidation and victim searches cover loads from LS3 on.
     - ``test=store_load_race`` (issue distance -6 to +6 on both pipes),
       ``test=invalidation`` (invalidation in each of LS2 to LS6), tag pipeline
       model
     - passes at 90be9d5
   * - R2
     - high
     - ``stres_`` reaches the reorder buffer one cycle before the
       ``rob_violation_`` from the same broadcast, so the store and the stale
       load retire together.
     - ``stres_`` is driven in the same cycle as the violation of its own
       broadcast, and the interface states it.
     - ``test=store_load_race`` (reorder buffer retiring as early as ``stres_``
       allows)
     - passes at 90be9d5
   * - R3
     - high
     - A drain finds line A in M and waits for its data bank. An invalidation of A
       writes the line back without the store's bytes and sets it to I, and the
       drain then writes into an invalid or newly claimed way.
     - A drain holds its row from the tag check through its data and row writes,
       and then goes ahead of loads, so the hold is short.
     - ``test=miss_refill``, ``test=invalidation`` (invalidation and same-set
       miss in each cycle of the drain window)
     - passes at 90be9d5
   * - R4
     - high
     - A clean victim stays valid in its row while refill beat 0 overwrites its
       data, so a load hits it and returns the new line's bytes, or a drain
       writes into the new line.
     - The victim claim sets the way to I and reserves it. A dirty victim is read
       out before beat 0, and the install follows the last beat. The row lock is
       not held across the L2 round trip.
     - ``test=miss_refill``, ``test=invalidation`` (loads and drains to the
       victim every cycle, beats 0 to 3 cycles apart), tag pipeline model
     - passes at 90be9d5
   * - R5
     - medium
     - The cache evicts X, which a returned but unretired load has read. The
       inclusive L2 then sends no invalidation when another core writes X, and
       load-to-load order breaks.
     - The victim claim searches the load queue by line, as an invalidation does.
     - ``test=invalidation`` (L2 model filtering by presence, eviction forced
       into the window)
     - passes at 90be9d5
   * - R6
     - medium
     - A contained load forwards from a store whose address has arrived but
       whose data has not, and returns the previous occupant's bytes.
     - Each entry has a data-valid bit. The load waits on the store's index and
       wakes when ``sd_`` writes it.
     - ``test=forwarding`` (``sd_`` from 3 cycles before to 6 after the load's
       LS2)
     - passes at 90be9d5
   * - R7
     - high
     - A spin loop hits the head store's bank every cycle. Drains use only free
       bank cycles, so the store never drains and two cores waiting on each other
       spin for ever. A drain in its row write also blocks refills and
       invalidations in that bank.
     - Refill writes, invalidations, victim reads, a drain in its row hold and a
       drain that has waited 16 cycles go ahead of loads. The interface bounds
       the drain and the invalidation credit to 64 cycles.
     - ``test=bank_conflicts`` (``rob_sq_empty`` must rise and the invalidation
       credit return within 64 cycles); ``test=invalidation_bound`` (two
       invalidations right behind fills whose loads do not come back, while
       claims and installs of other misses, a drain and a tracked load share
       one tag bank, every credit within 64 cycles of its transfer); ``test=invalidation_storm``
       (every fill invalidated right behind it, every miss completes);
       ``test=invalidation_flood`` (both invalidation credits in use in most
       cycles, every miss returns within 200 cycles);
       ``test=invalidation_credit_delay`` (each ``l2_wb`` credit returned 7
       cycles after its beat, two invalidations of M lines queued behind claims
       with dirty victims, every credit within 64 cycles of its transfer)
     - passes at 59a217a
   * - R8
     - high
     - A store misses in the DTLB. With no wait state and only a physical page
       number in its entry, it never completes and the core hangs.
     - The entry keeps the virtual page number until translated. After
       ``dtlb_wake`` the store is translated again in a slot that ``st_ready``
       gives up.
     - ``test=faults`` (miss answered, wake 20 cycles later)
     - passes at 90be9d5
   * - R9
     - medium
     - A load's DTLB miss answer arrives in the cycle of the ``dtlb_wake`` that
       ends the walk for its page. It becomes a waiter after the wake, no further
       walk follows, and it waits for ever.
     - ``dtlb_wake`` also wakes loads in LS3 and LS4, and the interface defines
       the wake against the DTLB fill.
     - ``test=faults`` (walk ending -2 to +2 cycles around a second miss, load
       done within 50 cycles)
     - passes at 90be9d5
   * - R10
     - medium
     - During a ring reset, and just after it, packets for this node and for
       later nodes vanish, and the ring master waits for ever.
     - The pass-through register has no reset, the node answers only outside
       reset, and the answering node sets ``ack``, so an unanswered packet
       returns visibly.
     - ``test=ring``, ``test=resets`` (ring reset while reads stream to this
       node and the next, read in the first cycle after release)
     - passes at 90be9d5
   * - R11
     - high
     - Two tag banks as a facing pair put 858 nets (521 pins each, one per M4
       track) through one 15 um channel open only to the south, about 87% of its
       tracks before logic, straps and hold buffers.
     - The tag banks stand back to back (left R0, right MY), each opening into
       the free area beside it.
     - global route of the first floorplan (zero overflow at the tag banks, trial
       detailed route without pin-access errors), floorplan check script
     - closed: no overflow at the tag banks in any global route. On the
       ninth route, ``make signoff`` from a clean checkout (89bfd56,
       ``runs/ninth_route.rst``), the detailed route converged with no
       violation in eight passes, and ``signoff`` routing, drc and lvs pass
       on the final databases of both revisions, as on the seventh route
       (c49f448, ``runs/seventh_route.rst``) and on the twelfth route (release 1.1, b0492b8, ``runs/twelfth_route.rst``),
       which repeated that route with 0 violations
   * - R12
     - medium
     - Hold repair at 1,448 macro inputs (50 ps hold, typical-only views) and on
       the scan paths adds 5,000 to 10,000 cells and 300 to 700 um2 that no unit
       or region carried.
     - The size and area budgets carry them, with room in the bank channels and
       beside the tag banks. Macro clocks may arrive slightly early within the
       port skew limit.
     - clock tree and hold repair run at the fast corner on the first floorplan,
       buffer count per region against the budget
     - closed: within the budget. The sixth route's tree (5a5589a,
       ``runs/fourth_clock_tree.rst``) needed 6,395 hold buffers after the
       tree, 17 in shift mode and 393 at global route, 6,805 in all. After
       the post-route repair by Vt swap, which slows cells on short paths
       rather than adding buffers, ``signoff`` finds hold met at every
       corner in both modes on the ninth route, +1.1 ps at the worst, at
       FF, at 820 MHz and after the 850 MHz ECO round (89bfd56,
       ``runs/ninth_route.rst``). Since effa508 the post-route hold
       sessions also slow the register that launches a short path, which
       raised the worst hold at FF to +5.0 ps at 820 MHz and +4.6 ps at
       850 MHz (``runs/eleventh_route.rst``), with no buffer added; the twelfth route (release 1.1, b0492b8, ``runs/twelfth_route.rst``)
       gives the same figures from a clean checkout
   * - R13
     - medium
     - A 3 mW data bank fed through one sparse M5 strap and via stack loses about
       19 mV of the 21 mV budget before the mesh adds anything, and a bank that
       no strap crosses fails the grid check.
     - M5 straps at about 2 um pitch over every macro, multi-cut via stacks, M8
       at 10 um or less, sized for 850 MHz. The specification's macro power is
       added to the Liberty power, which overstates it by up to 2.2 mW but never
       falls below it.
     - ``signoff`` grid and ir on the first routed database with the workload at
       820 MHz, and on the 850 MHz database
     - closed: on the ninth route (89bfd56, ``runs/ninth_route.rst``)
       ``signoff`` ir passes with 1.55% (10.9 mV) on the worse rail with
       the workload at 820 MHz and 1.61% (11.2 mV) with the workload at
       850 MHz on the ECO round's database, and grid passes. The seventh
       route gave VDD 1.53% and VSS 1.55% at 820 MHz (c49f448,
       ``runs/seventh_route.rst``), and the twelfth route (release 1.1, b0492b8, ``runs/twelfth_route.rst``) gives
       1.55% and 1.61% again. On the sixth
       route the drop was 3.54% on VDD (3.60% after the port skew step,
       3.73% at 850 MHz): the grid generator ended the core M5 straps under
       the tag banks 5 nm short of the M4-M5 cut's enclosure and dropped the
       rail's stacks at seven straps from x 89 to 154 um (PDN-0195), so
       the rail at y 139.05 um was fed only from its ends, 65 um apart.
       The flow now adds the seven stacks before the global route
       (``runs/rail_stacks.rst``). The feed points are the 50 um bump map
       stated in ``doc/integration.rst``
   * - R14
     - medium
     - The load queue was estimated at 8,500 cells and the design at 9,700 flops.
       A recount of the per-entry write selects and four searches gives 12,000
       cells and 11,000 flops, and the size limit had been misread as a ceiling
       of 100,000.
     - The unit table reads 12,000 and about 54,000 in all. The limit is 100,000
       cells, twice the estimate, with 1.5 times that allowed after synthesis.
       ``SQ_DEPTH`` follows the first synthesis.
     - per-module cell and flop counts of the first synthesis in ``runs/``,
       ``signoff`` size
     - closed: first_synthesis.rst, ``signoff`` size passed
   * - R15
     - high
     - The L2 answers a GetS for X and, when another core writes X, sends an
       invalidation of X on its own channel while fill beats of X are still
       queued behind exhausted fill credits. The LSU finds X absent,
       acknowledges without data, then installs the stale fill and serves loads
       from it.
     - The L2 sends no invalidation for a line from taking its request until the
       credit of the fill's last beat has returned, and the LSU returns that
       credit only after the install and returns fill credits in beat order.
     - ``test=invalidation``, ``test=miss_refill``, message model
     - passes at 90be9d5
   * - R16
     - high
     - The LSU evicts dirty X, and the L2 invalidates X before the eviction's
       beats have left. If the acknowledgement (kind 3, line absent) went first,
       the L2 would give the other core its stale copy, and the late eviction
       would then overwrite the newer data.
     - An invalidation is not taken while an eviction has beats left to send, so
       the eviction reaches the L2 first on the same channel.
     - ``test=invalidation``, message model
     - passes at 90be9d5
   * - R17
     - high
     - The LSU evicts clean X and misses on X again. The L2 handles the GetS
       before the clean eviction, which then clears its record of X, and X is
       never invalidated again while the cache holds it.
     - The L2 returns a credit only after applying its beat, and a request for
       the line of the buffered or last sent message waits until every ``l2_wb``
       credit is back.
     - ``test=miss_refill``, message model
     - passes at 90be9d5
   * - R18
     - medium
     - An invalidation of X flags a returned load B whose older load A has not
       yet read X. If the acknowledgement left before the report, the reorder
       buffer could retire B after the other core's write became visible, and A
       would then read the new value.
     - The report of an invalidation's flags comes no later than the first beat
       of its acknowledgement.
     - ``test=invalidation``
     - passes at 90be9d5
   * - R19
     - medium
     - After both resets the snapshot request and acknowledge are equal, so
       SNAPSHOT reads 1 at once while the holding register, which has no reset,
       holds random bits. Software that polls bit 0 before reading the counters
       reads garbage.
     - SNAPSHOT bit 0 reads 0 after a ring reset until a requested snapshot has
       completed, as the register map's reset value states.
     - ``test=ring``, ``test=resets``
     - passes at 90be9d5
   * - R20
     - low
     - ``rob_sq_ready`` is 0 during the 64-cycle tag clear, so SQ_FULL_CYCLES
       reads about 64 after a reset without a single store.
     - The counter counts only cycles after the tag clear.
     - ``test=ring``, ``test=resets``
     - passes at 90be9d5
   * - R21
     - low
     - A flush arrives while a removed load is in LS6. Its result is already on
       ``ldresN_`` from flops, and it cannot be withdrawn in that cycle without a
       path from ``rob_flush_valid`` to the output, which the 50% and 55% budgets
       do not allow.
     - Outputs may name a removed entry in the flush cycle only, and the
       reorder buffer ignores them. From the next cycle none does.
     - ``test=flush``
     - passes at 90be9d5
   * - R22
     - medium
     - The LS5 margin at 850 MHz was given as about 180 ps against the raw
       1,176 ps period. After 35.3 ps of uncertainty and the 5% derate, 1,087 ps
       remain, so a 1,000 ps LS5 leaves about 87 ps for the ECO.
     - None in the architecture. The first placement measures LS5, and the ECO
       keeps whitespace and threshold-voltage headroom along the bank row.
     - placed timing of the first floorplan at the slow corner, then the 850 MHz
       ECO rounds
     - closed: on the ninth route (89bfd56, ``runs/ninth_route.rst``)
       the routed 820 MHz database missed 850 MHz by 36.4 ps at 388
       endpoints, and ECO round 1 met it with 379 Vt swaps, 0.447% of the
       instances; ``signoff`` on the 850 MHz configuration passes slack
       (setup +2.0 ps at SS, hold +1.1 ps at FF in both modes) and frozen,
       and stays open only on the pending setup uncertainty of the locked
       limits. The eighth route's round on the same database failed frozen
       and slack, since its hold sessions swapped the clock tree's root
       (``runs/eighth_route.rst``). On the twelfth route (release 1.1, b0492b8, ``runs/twelfth_route.rst``)
       the round met 850 MHz with 376 swaps, 0.443% of the instances, and
       ``signoff`` slack passes with setup +2.0 ps at SS and hold +4.6 ps
       at FF in shift mode, the same outcome otherwise.
       Earlier: on the seventh route (c49f448) the routed 820 MHz database
       missed 850 MHz by 36.7 ps (TNS -5,219.7 ps) at 347 endpoints, with
       1,870 instances on their paths (``make -f eco/eco.mk eco-timing``), and
       ECO round 1 met it with 421 Vt swaps, 0.497% of the instances;
       ``signoff`` slack passes on the 850 MHz configuration (setup +2.0
       ps at SS, hold at every corner in both modes,
       ``runs/eco_rounds.rst``). Earlier: after the port skew step
       (008ef94) the 820 MHz database
       missed 850 MHz by 36.7 ps at 373 endpoints, and ECO round 1 met it
       with 422 Vt swaps, 0.498% of the instances; ``signoff`` slack
       passes on the 850 MHz configuration (setup +2.3 ps at SS, hold at
       every corner in both modes, ``runs/eco_rounds.rst``). Earlier: the
       fifth route (f0db21a) missed by 86.2 ps at 850 MHz at 617
       endpoints with 3,098 instances on their paths. ECO round 1 now
       swaps Vt flavours only, which needs no router: on the fifth route
       after its post-route repair it took 850 MHz setup at SS from -36.7
       ps (442 endpoints) to +2.2 ps with 524 swaps, 0.619% of the
       instances (``runs/eco_rounds.rst``). On the sixth route's final
       database (c2a9e7d) it went from -36.4 ps on 375 endpoints to
       +2.1 ps with 419 swaps, 0.494% of the instances, with hold met at
       every corner by its own sessions and its touch, SLVT share and
       equivalence checks passing (``runs/eco_rounds.rst``)
   * - R23
     - high
     - A line search flags two returned loads in one cycle. The report names the
       older one, which the reorder buffer retires in that cycle and so ignores,
       and the acknowledgement beat leaves in the same cycle. The younger load is
       never reported and retires with a stale value (random run, seeds 121, 125
       and 128 of the sweep over seeds 1 to 140).
     - The interface now requires the reorder buffer to flush from the oldest
       load that it does not retire when a report names a load retired in that
       cycle. The load queue keeps reporting the oldest flagged load.
     - ``test=random`` seed sweep over seeds 1 to 200; the bench's reorder
       buffer follows the new rule
     - passes at 6da3c3d
   * - R24
     - high
     - Dirty line V loses its way to a miss on W in the same set, so the row says I
       before V's data is in the writeback buffer. A load to V in that window
       finds neither the row nor the buffer and fetches the L2's old copy, and an
       invalidation of V finds no copy to return.
     - The victim counts as held from its claim until the L2 has applied its
       eviction, for misses, drains and invalidations, as a line in the
       writeback buffer does.
     - ``test=miss_refill`` (load to the victim in every cycle of the window),
       ``test=invalidation`` (invalidation in the same window)
     - passes at 6da3c3d, with no RTL change: the writeback buffer
       takes the victim's line at the claim's row write
   * - R25
     - high
     - A load in LS2 finds its older store without data, and ``sd_`` writes that
       store while the load is in LS3, before the load queue records the wait.
       The recorded wait then never ends, and the core hangs once the load is
       the oldest. A drain in the same window, and a store's DTLB miss answer in
       the cycle of ``dtlb_wake``, lose their wake-up the same way.
     - Wake events also apply to requests still in the pipes, so no wait is
       recorded for an event that has passed. ``dtlb_wake`` wakes loads and
       stores alike.
     - ``test=store_load_race`` (data and drain at every cycle offset),
       ``test=faults`` (store DTLB miss against the wake)
     - passes at 6da3c3d, with no RTL change
   * - R26
     - high
     - Two cores each hold a retired store to line X. The L2 sends each
       invalidation right behind the other core's last fill beat, and
       invalidations take the tag bank ahead of drains, so each drain finds I
       and asks for X again, forever.
     - An installed line keeps invalidations back until the drain that asked
       for it has written its store, or for a load miss until a waiting load
       has made one access or 32 cycles have passed.
     - ``test=invalidation`` (invalidation behind every last beat, many rounds)
     - passes at 6da3c3d
   * - R27
     - high
     - Sixteen identical LSUs on one register ring all decode the same
       addresses, so the first node that a packet reaches answers it for every
       core, and the other fifteen control registers can't be reached. A bench
       with one LSU passes.
     - A static ``ring_node_id[3:0]`` input on the south edge is compared with
       address bits [7:4]. The integration notes give its tie-off and timing.
     - ``test=ring`` (two node numbers, packets for other nodes pass)
     - passes at 6da3c3d
   * - R28
     - high
     - Two cores increment one counter with a load and a store after waiting for
       ``rob_sq_empty``. After core A's load has returned, core B takes the
       line, reads the old value and writes; A's drain then regains the line
       and overwrites B's update. No port holds a line or reports a lost
       reservation, so the core can't make the pair atomic.
     - None yet. It needs new ports (a load that takes ownership and holds its
       line until its store drains or is flushed, and a store-conditional
       result) and a change to the message model. The specification states
       that atomics are not atomic between cores until then.
     - none: a single-LSU bench can't show it, and the ports do not exist
     - open at release 1.1, as at release 1.0, not fixed: the fix needs new ports and the RTL is
       frozen at c8e5dd5. The specification (Memory model) and the
       integration notes (What the block does not do) state the limit
   * - R29
     - medium
     - The load queue kept ``head_second_slot`` as a register that always
       equals ``head_slot`` rotated by one. Synthesis merged the two into one
       set of 32 flops, so 32 RTL register bits had no partner in the netlist,
       and ``signoff`` rtl found 72 to 111 registers that differ from the RTL
       (everything that reads the head slot).
     - The second and third head slots are rotations of ``head_slot`` on wires.
       The old and new RTL prove equal under the synthesis front end.
     - ``signoff`` rtl on the global-route database of 8140dcf with the RTL of
       c8e5dd5
     - passes at c8e5dd5 (6 of 6 items; equiv and gatesim pass on the same
       database)
   * - R30
     - medium
     - The clock tree builder moves the core clock mux from beside the clock
       ports to the middle of the block, and most clock gates by about 18 um.
       The 170 um of unbuffered wire from the ports to the mux costs 89 ps of
       latency at FF and puts the mux over the 320 ps slew limit (512 ps).
     - After the tree, the mux goes back beside the ports and drives the root
       wire through a tree buffer. That cleared the three slew misses and
       shortened the tree from 548 to 446 ps at SS.
     - ``runs/clock_tree_hold_study.rst``, ``runs/third_clock_tree.rst``;
       ``signoff`` electrical on the routed database
     - closed: on the ninth route (89bfd56, ``runs/ninth_route.rst``)
       ``signoff`` electrical passes in full on both revisions, and the
       clocks check's clock slew passes at 49.4 ps against 60 ps; the mux
       and its root buffer stay beside the ports. The seventh route
       (c49f448) had three slew misses on data nets, which the global
       route's slew margin cleared (``runs/eighth_route.rst``). On the sixth route (c820d0f,
       ``runs/sixth_route.rst``) electrical passed in full, with a clock
       slew of 40.3 ps. The twelfth route (release 1.1, b0492b8, ``runs/twelfth_route.rst``) repeats
       the electrical and clock slew figures
