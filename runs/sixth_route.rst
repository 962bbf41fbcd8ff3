Sixth route: the new tree routed, repaired by Vt swap
=====================================================

This run routed the global route of the fourth clock tree (the tree stage of
5a5589a on the fifth route's placement, global route -17.5 ps without
overflow, `fourth_clock_tree <fourth_clock_tree.rst>`_) with the detailed
router run to convergence, then took it through the post-route repair by Vt
swap (`post_route <post_route.rst>`_), the finish and the GDS, the own checks,
the scan shift simulation and a full ``signoff`` run with ``--record``. The
detailed route ran at 8 threads on jemalloc (flow 40ecb47, the same route
stage as f0db21a); the post-route stage, finish and GDS ran at 8 threads with
the flow of c820d0f.

Detailed route
--------------

+------+-------------+------------+
| pass | violations  | minutes    |
+======+=============+============+
| 0    | 25,918      | 40.9       |
+------+-------------+------------+
| 1    | 4,049       | 61.5       |
+------+-------------+------------+
| 2    | 2,606       | 40.3       |
+------+-------------+------------+
| 3    | 65          | 21.7       |
+------+-------------+------------+
| 4    | 22          | 7.8        |
+------+-------------+------------+
| 5    | 17          | 0.4        |
+------+-------------+------------+
| 6    | 17          | 0.4        |
+------+-------------+------------+
| 7    | 0           | 4.1        |
+------+-------------+------------+

The router converged after eight passes in 2 h 57 min, with a peak of
30.1 GB, 1,034,976 um of wire (1.1% less than the fifth route) and 1,055,557
vias.

Clock net names
---------------

The first sign-off extraction of the routed database failed::

    FAIL  parasitics   0 of 3 items passed, 228 s
            fail SS: 1164 of 86680 loaded nets have no or partial parasitics (unrouted or open?):
            clock_balance_566, clock_balance_564, clock_split_60, clock_split_59, clock_split_61 and 1159 more

Every such net had its routed wire. The tree stage of 5a5589a named the
output net of each balancing and split buffer after the buffer itself, 1,168
nets in all, and the extraction leaves a net without parasitics when an
instance has its name. The tree stage now appends ``_net`` to those nets, and
``flow/name_nets.tcl`` gave the routed database the same names (1,168 nets
renamed, no wire changed). The second extraction passed.

Post-route repair
-----------------

Sign-off's parasitics of the routed database, one corner and one mode a
session:

+-----------------------------------+----------+----------+-----------+--------+
| point in the stage                | WNS ps   | TNS ps   | endpoints | swaps  |
+===================================+==========+==========+===========+========+
| start, setup at SS                | -54.5    | -833.8   | 58        |        |
+-----------------------------------+----------+----------+-----------+--------+
| after the slew repair             | -54.5    | -787.5   | 55        | 37     |
+-----------------------------------+----------+----------+-----------+--------+
| after setup repair (6 rounds)     | +5.3     | 0        | 0         | 110    |
+-----------------------------------+----------+----------+-----------+--------+
| hold at FF, functional            | +1.0     |          | 0         | 0      |
+-----------------------------------+----------+----------+-----------+--------+
| hold at FF, shift, start          | -0.7     | -1.6     | 3         |        |
+-----------------------------------+----------+----------+-----------+--------+
| after slowing the data cells      |          |          | 1         | 25     |
+-----------------------------------+----------+----------+-----------+--------+
| after the clock buffer swap       | +1.0     |          | 0         | 2      |
+-----------------------------------+----------+----------+-----------+--------+
| hold at FF, functional, again     | +1.0     |          | 0         | 0      |
+-----------------------------------+----------+----------+-----------+--------+

At the start 35 pins were over the 320 ps slew limit at SS; the slew repair
swapped their 37 drivers to SLVT and left none. The SS session swapped 147
cells to SLVT (43 from LVT, 104 from RVT); the shift session slowed 25 LVT
cells to RVT and swapped the ring-tree buffers ``clkbuf_2_1__f_ring_clock``
and ``clkbuf_0_ring_clock`` to SLVT.

First sign-off
--------------

The full ``signoff`` run on this database after the finish (flow c820d0f,
``-j 8``, 34 minutes) passed 24 checks: routing, drc, lvs, equiv, rtl,
power, size, placement, structure, grid, design, crossings, bench,
coverage, gatesim, mutants, corners, parasitics, macros, sdc, constrained,
exceptions, goals and lock. Electrical passed (its only failure was the
fifth route's pending row), and so did the clock slew at TT (40.3 ps against
60 ps). Setup passed at every corner, +5.3 ps at SS. Three checks failed::

    fail hold/func/SS: -0.002811 ns (at least 0), g_load_pipe[0].u_load_pipe/ls4_sq_index[0]$_DFF_P_/QN
         to u_load_queue/g_entry[14].offset[3]$_DFF_P_/SI; 1 of 23423 endpoints miss
    fail hold/shift/SS: -0.006435 ns (at least 0), u_event_counters/snapshot_ack$_DFF_P_/QN
         to u_ring_node/u_ack_sync/stage1_reg$_DFF_P_/D; 2 of 23428 endpoints miss
    fail drop/VDD: 3.5364 % (at most 3), 24.8 mV at u_load_queue/g_entry[6].u_clock_gate/u_icg (115.209, 139.05)
    fail port_skew/func/SS/clk: 0.070425 ns (at most 0.060975), u_load_queue/g_entry[21].page[7]$_DFF_P_/CLK
         at 0.5128, mean 0.4423; 5 of 6128 port registers over

Hold at FF passed in both modes (+1.0 ps). The post-route sessions had timed
hold at FF only, while sign-off judges it at SS and TT too: the scan hop
into ``g_entry[14]`` misses at SS and TT (-2.8 and -2.1 ps), and the
acknowledge toggle from the core clock's ``snapshot_ack`` into the ring's
synchronizer misses at SS in shift mode (-6.4 ps), where the ring clock's
delay chain makes the ring tree later than the core tree. The stage now runs
its hold session at each corner in each mode (c2a9e7d) and reaches up to six
buffers up the capturing register's clock, into that delay chain.

The drop's worst point is the rail at y 139.05 um under the tag banks, as
on the fifth route, where the grid generator removed the rail's stacks to
M5 along x 89 to 154 um (PDN-0195). The fifth route passed at 2.91%; the
new tree puts more clock gates and buffers of the load queue on that rail
(the worst cell is a clock gate at x 115 um). The fix belongs to the power
grid and was not run.

The port skew miss is five load queue registers whose clocks the tree stage
delayed for setup (useful skew, up to 40 ps after the mean by the stage's
own estimate); routed, the worst arrives 70.4 ps after the mean at SS, and
44 to 55 ps at TT and FF, within the limit there.

The core clock's mean arrival at the port registers, which the port budgets
count from, is 442.3 ps at SS, 335.6 ps at TT and 275.7 ps at FF.

Hold at every corner
--------------------

The hold sessions at every corner, run on ``5_3_post_route_setup.odb`` with
the flow of c2a9e7d:

+---------------+-----------------+-----------------------------------------+
| session       | start           | swaps                                   |
+===============+=================+=========================================+
| FF functional | no miss         | none                                    |
+---------------+-----------------+-----------------------------------------+
| FF shift      | 3 misses        | 25 cells to RVT; 6 clock buffers of the |
|               |                 | ring tree to SLVT                       |
+---------------+-----------------+-----------------------------------------+
| SS functional | 1 miss          | 4 clock buffers above                   |
|               |                 | ``g_entry[14]`` to SLVT                 |
+---------------+-----------------+-----------------------------------------+
| SS shift      | no miss         | 1 cell to RVT                           |
+---------------+-----------------+-----------------------------------------+
| TT functional | no miss         | none                                    |
+---------------+-----------------+-----------------------------------------+
| TT shift      | no miss         | none                                    |
+---------------+-----------------+-----------------------------------------+
| FF functional | no miss         | none                                    |
+---------------+-----------------+-----------------------------------------+

Each session ended with no hold miss.

Sign-off with record
--------------------

The finish and GDS were made again from the post-route database of c2a9e7d,
and the full ``signoff`` run with ``--record`` (``-j 8``, 36 minutes) ended
``SIGNOFF OPEN lsu (not signed off): 26 passed; open: ir, clocks``. Every
check passes but those two, which stand in ``signoff/pending``::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  ir           1 of 2 items passed
            fail drop/VDD: 3.5364 % (at most 3), 24.8 mV at u_load_queue/g_entry[6].u_clock_gate/u_icg (115.209, 139.05)
    OPEN  clocks       12 of 13 items passed
            fail port_skew/func/SS/clk: 0.070484 ns (at most 0.060975), u_load_queue/g_entry[21].page[7]$_DFF_P_/CLK
                 at 0.5128, mean 0.4423; 5 of 6128 port registers over
    figures: ... cell_area_um2=12081 wire_length_um=1.035e+06 power_mw=66.717 period_ns=1.2195
             setup_slack_ns=0.005349 hold_slack_ns=0.001978 ...

Setup is met at every corner in both modes (+5.3 ps at SS), and hold at
every corner in both modes (+2.0 ps at the worst). On the same database the
own checks pass (floorplan, SLVT share 0.185% of 84,751 cells, signal
layers, scan chains), and the scan shift simulation shifts all 16 chains.

The layout picture ``sixth_route_final.png`` is this database (cells
coloured by unit, SRAMs in dark red).

Left open: the drop on VDD needs the rail under the tag banks fed from the
M5 straps (the power grid, before placement), and the port skew needs the
tree stage's useful skew held within the port limit on routed wires, or a
clock step in the post-route stage that moves those five registers earlier
before it repairs setup. Neither was run.
