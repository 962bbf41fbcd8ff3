Eighth route: a clean checkout to sign-off, with a slew margin at the global route
==================================================================================

The eighth route is the first run of ``make signoff`` on a clean checkout:
flow 0a66bcb, cloned into a folder of its own with an empty ``build/``, and
run as ``make signoff SIGNOFF_FLAGS=--record`` from synthesis to the 850 MHz
sign-off in one command (04:27 to 07:30 on Dec 22, 3 h 03 min). Against the seventh
route (`seventh_route <seventh_route.rst>`_) it changes one thing: the
global route stage's two net repairs now run ``repair_design -slew_margin
20`` (``GRT_SLEW_MARGIN`` in ``flow/config.mk``), so that a net whose
estimated slew lies within 20% of the Liberty's 320 ps gets a buffer or a
stronger driver while the router can still place it. The seventh route had
left three pins at SS over the limit, with their drivers SLVT already, and
the post-route stage swaps Vt flavours only.

The pending rows for those slew misses were taken out of
``signoff/pending`` in the same commit, so that the run would fail if they
came back.

Reproduction
------------

Each stage's database up to the tree was compared with the seventh route's
(the sixth route's placement and tree). ``1_synth.odb``, every floorplan
database, ``3_1_scan.odb``, ``3_2_place_gp.odb``, ``3_3_scan_stitch.odb``
and ``3_place.odb`` are byte for byte the same. ``4_1_cts.odb`` differs in
its bytes, but a listing of every instance's name, master, location and
orientation and every net's name and pins (176,443 lines each) has no line
that differs. Synthesis took 2 minutes, the floorplan
stages 1, the placement 15 and the tree stages 11, at eight threads.

Global route
------------

Twelve minutes, no overflow on any layer (34.15% of the resources,
1,219,762 um), the same as the probe with the margin on the seventh
route's ``4_cts.odb`` (`seventh_route <seventh_route.rst>`_). The first
net repair found 124 slew violations and put 208 buffers on 110 nets (41
and 70 on 41 without the margin). After the stage::

    worst slack max -17.4
    tns max -23.9
    worst slack min 9.8

The stage's last report still lists one net over the limit, 364.7 ps at
the ten loads of ``g_load_pipe[1].u_load_pipe/_3162_``. Its driver is an
INVx1 whose input is a tie-low cell (``_3162__19/L``), so the net is a
constant 1 and the repair leaves it; sign-off finds no miss on it.

Detailed route
--------------

Twelve threads, converged in eight passes and 1 h 14 min, peak 31.2 GB.

+------+------------+---------+
| Pass | Violations | Time    |
+======+============+=========+
| 0    | 26,487     | 16 min  |
+------+------------+---------+
| 1    | 4,030      | 26 min  |
+------+------------+---------+
| 2    | 2,566      | 18 min  |
+------+------------+---------+
| 3    | 77         | 9 min   |
+------+------------+---------+
| 4    | 6          | 3 min   |
+------+------------+---------+
| 5    | 5          | 9 s     |
+------+------------+---------+
| 6    | 5          | 6 s     |
+------+------------+---------+
| 7    | 0          | 1 min   |
+------+------------+---------+

The route holds 1,032,625 um of wire and 1,056,133 vias.

Post-route repair
-----------------

The post-route stage ran on sign-off's parasitics of ``5_2_route.odb`` in
11 minutes::

    post_route: start, 111 setup and 0 hold endpoints fail
    post_route: port skew round 1: mean 477.8 ps over 10819 registers, 32 port registers more than 45.0 ps after it, the latest +70.2 ps
    post_route: port skew round 3: mean 476.9 ps over 10819 registers, 5 port registers more than 45.0 ps after it, the latest +50.8 ps
    post_route: slew repair swapped 2 drivers to SLVT; 0 drivers had no faster flavour:
    post_route: after setup repair, 0 setup and 0 hold endpoints fail
    post_route: the SS session swapped 165 cells: 79 R to SL, 86 L to SL

Setup at SS went from -50.8 ps (TNS -1,608.5 ps) to +5.3 ps by the
session's timing. The slew step swapped 2 drivers, against 32 on the
seventh route. The hold sessions swapped 1 cell from LVT to RVT (FF,
functional), 27 from LVT to RVT (FF, shift) and 6 from LVT to SLVT (SS,
shift).

Sign-off at 820 MHz
-------------------

The finish and the GDS took 5 minutes. In ``make signoff`` the own checks
pass on the final database (SLVT share 0.202%, 171 of 84,814 cells), as do
their self-tests, the scan shift simulation through all 16 chains and its
self-test (which must catch its two broken chains, and did). The four-state
check (``make xcheck``, run on the same checkout after the command) passes
with 22 of 22 control outputs known after reset.

``signoff run signoff/lsu.toml -j 8 --record`` (18 minutes)::

    PASS  electrical   13 of 13 items passed, 222 s
    PASS  slack        36 of 36 items passed, 224 s
    PASS  routing      6 of 6 items passed, 753 s
    PASS  ir           2 of 2 items passed, 1012 s
    PASS  clocks       13 of 13 items passed, 1069 s
    PASS  drc          3 of 3 items passed, 1088 s
    SIGNOFF PASS lsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not compared in this run, since the clean checkout stood in
a folder with no locked limits beside it; ``signoff run --only lock`` and
the release runs below compare it.

The worst data slew at SS is now 299.8 ps
(``g_load_pipe[1].u_load_pipe/_4059_/B2``), against 336.8 ps over the
limit on the seventh route.

+----------------------------------+----------------------+----------------------+
| Figure                           | seventh route,       | eighth route,        |
|                                  | c49f448              | 0a66bcb              |
+==================================+======================+======================+
| Verdict                          | OPEN (electrical)    | PASS                 |
+----------------------------------+----------------------+----------------------+
| Worst data slew at SS            | 336.8 ps             | 299.8 ps             |
+----------------------------------+----------------------+----------------------+
| Setup at SS                      | +5.0 ps              | +5.1 ps              |
+----------------------------------+----------------------+----------------------+
| Hold, worst corner and mode      | +0.9 ps (FF)         | +1.1 ps (FF, both    |
|                                  |                      | modes)               |
+----------------------------------+----------------------+----------------------+
| Static drop, VDD / VSS           | 1.53% / 1.55%        | 1.53% / 1.55%        |
+----------------------------------+----------------------+----------------------+
| Port skew SS / TT / FF           | 47.3 / 43.6 / 45.7 ps| 47.7 / 44.8 / 46.9 ps|
+----------------------------------+----------------------+----------------------+
| Core clock skew                  | 70.2 ps              | 71.9 ps              |
+----------------------------------+----------------------+----------------------+
| Clock slew at TT                 | 52.8 ps              | 49.4 ps              |
+----------------------------------+----------------------+----------------------+
| Power on the workload at TT      | 66.71 mW             | 66.72 mW             |
+----------------------------------+----------------------+----------------------+
| Cells, standard-cell area        | 84,675, 12,072.6 um2 | 84,814, 12,093.6 um2 |
+----------------------------------+----------------------+----------------------+
| SLVT share                       | 0.235%               | 0.202%               |
+----------------------------------+----------------------+----------------------+
| Wire length                      | 1,032,785 um         | 1,032,625 um         |
+----------------------------------+----------------------+----------------------+

The mean clock arrivals at SS, TT and FF are 442.2, 335.8 and 276.0 ps for
``clk``, 448.8, 337.8 and 276.2 ps for ``ring_clk`` and 478.4, 361.7 and
295.8 ps for ``scan_clk`` in shift mode. The worst drop points are the
seventh route's: a wire at (68.958, 68.31), 10.7 mV on VDD, and a tree
buffer at (224.046, 86.4), 10.9 mV on VSS.

ECO round at 850 MHz
--------------------

Timed at 850 MHz before the round (``make -f eco/eco.mk eco-timing``, on
the frozen database and sign-off's SS parasitics), the database misses by
36.4 ps (TNS -5,056.2 ps) at 388 endpoints, with 2,000 instances on their
paths; hold at FF passes in both modes. Round 1 (``eco/round_1.tcl``, as
of 0a66bcb) then took setup at SS from -36.4 ps to +2.0 ps by its own
timing, with 385 Vt swaps (0.454% of the start instances), an SLVT share
of 0.652% (553 cells), and its touch and equivalence checks passing.

``signoff run signoff/lsu_850.toml -j 8 --record`` then failed::

    SIGNOFF FAIL lsu_850: 26 passed; failed: frozen, slack; open: sdc

- frozen: ``clock_tree`` reported 6 changes. The round's hold sessions
  (the flow's ``flow/post_route_hold.tcl``, with its clock buffer step at
  ``POST_ROUTE_CLOCK_LEVELS`` 6) had swapped to SLVT the core tree's root
  ``clkbuf_0_core_clk_regs``, four buffers below it and
  ``max_length15695``, to give an earlier clock to registers that still
  missed hold with every data cell at its slowest flavour.
- slack: setup in functional mode at SS -13.9 ps on 17 endpoints, the
  worst ``dtlb_rsp0_ppn[33]`` to ``ls4_waits[1]``: an earlier root brings
  every core register's capture edge forward while the input budget stays,
  so the input paths lost about 14 ps. Hold in shift mode at SS -7.06 ps
  and at TT -1.3 ps, from ``u_event_counters/snapshot_ack`` to
  ``u_ring_node/u_ack_sync/stage1_reg``, a launch on the earlier core
  clock captured on the ring clock.
- sdc: the locked limit on the setup uncertainty (``signoff/pending``).

``make signoff`` therefore ended with exit status 2, and the
``lsu_850`` rows that ``--record`` wrote are this failed run's.

Two probes of the round on the same frozen database, with the clock
buffer step off (``POST_ROUTE_CLOCK_LEVELS=0``, which the [frozen] table
requires):

- with the flow's setup reserve of 60 ps, every hold miss was mended but
  one at FF in shift mode, -1.4 ps on ``sd_sq_index[2]`` to
  ``u_store_queue/entry_data_valid[1]/D`` (through ``hold22632``,
  ``input1171``, ``_20904_`` OR3x1 SLVT and ``_20907_`` AOI21x1 RVT), whose
  data cells all lay on paths with less than 60 ps of setup slack at SS
  and so kept their flavour (12,073 cells held);
- with a reserve of 20 ps in every step, the miss at FF in shift mode was
  mended (6 cells LVT to RVT), but the SS session's report counted two
  endpoints failing setup. This probe's database was not timed by
  ``eco-timing`` before the session ended.

The fix (89bfd56) keeps the clock buffer step off in every round step and
adds two late steps at FF, functional then shift, that slow by one
flavour only the cells on paths still under 1 ps of hold, with a setup
reserve of 20 ps. Its run from a clean checkout is the ninth route
(`ninth_route <ninth_route.rst>`_).

The 820 MHz release run (``signoff run signoff/lsu.toml --release``) and
``make views``, started on this build after ``make signoff``, were cut off
with the machine; neither outcome was read, and the build folder did not
survive.
