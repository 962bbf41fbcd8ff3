Second route
============

This run took two placed databases through ``flow/cts.tcl``,
``flow/shift_hold.tcl`` and ``flow/global_route.tcl``: the fifth placement
(RTL of 8140dcf, reproduced exactly at 8 threads, WNS -82.0 ps) and the sixth
(RTL of 91cdb35, WNS -6.2 ps). The 8140dcf database then went into
``flow/detail_route.tcl``. Both ran side by side at 8 threads each.

Clock trees
-----------

+--------------------------------------+----------------+----------------+
| After the tree and its repair        | 8140dcf        | 91cdb35        |
+======================================+================+================+
| mean core latency, SS / FF ps        | 523.1 / 309.8  | 547.8 / 325.4  |
+--------------------------------------+----------------+----------------+
| hold buffers, functional mode        | 13,198         | 13,376         |
+--------------------------------------+----------------+----------------+
| hold buffers, shift mode             | 4,472          | 4,390          |
+--------------------------------------+----------------+----------------+
| setup WNS / TNS at SS, ps            | -99.7 / -677.5 | -39.7 / -77.6  |
+--------------------------------------+----------------+----------------+
| hold in shift mode at the end, ps    | +19.3          | +17.6          |
+--------------------------------------+----------------+----------------+
| stage time, tree and shift repair    | 45 min         | 35 min         |
+--------------------------------------+----------------+----------------+

The 8140dcf tree repeats the second clock tree to the buffer. The hold
buffer count is the subject of `clock_tree_hold_study
<clock_tree_hold_study.rst>`_. Of the 91cdb35 buffers, 1,378 lie beside data
bank pair 0, 1,219 beside the tag banks and 9,320 elsewhere.

Global route of 8140dcf
-----------------------

The route cleared its overflow after 26 extra rounds and took 47 minutes with
its repairs::

    Total          5679450       1703148           29.99%             0 /  0 /  0

+----------------------------------+-----------+-------------+---------+
| Point (SS, router's parasitics)  | WNS ps    | TNS ps      | Hold ps |
+==================================+===========+=============+=========+
| after the route, before repair   | -308.3    | -62,031.8   | -39.4   |
+----------------------------------+-----------+-------------+---------+
| after repair                     | -134.2    | -702.5      | +15.9   |
+----------------------------------+-----------+-------------+---------+

Design area is 27,098 um2 (61%). The worst path is the one that the sixth
placement shortened, from ``u_store_pipe/bcast_ppn[18]`` into
``rob_violation_lq_index[3]``.

Global route of 91cdb35
-----------------------

This route did not clear its overflow. After 50 extra rounds the router
dropped the non-default rule of one clock net
(``GRT-0273 Disabled NDR (to reduce congestion) for net:
clknet_0_u_load_queue/g_entry[29].entry_clk``) and began another 50. It was
stopped at the 31st of those, after 95 minutes, to leave memory for the
detailed route of 8140dcf. The congestion report of the 30th round has 62
overflow in 47 gcells, 55 of them in a column at x = 7 to 9 um, y = 123 to
152 um, at the west edge::

    violation type: Horizontal congestion
        srcs: net:net795 net:net823 net:replay_page[15] net:g_load_pipe[0].u_load_pipe/_0024_ ...
        comment: capacity:17 usage:19 overflow:2
        bbox = (7.4100, 137.9400) - (7.9800, 138.5100) on Layer -

That column holds the port buffers of the west pins of the load and store
ports and the load pipes' logic behind them. The fifth placement, on the same
floorplan, cleared overflow in 26 rounds, so the sixth placement packs this
edge tighter. No fix has been run.

The picture is the 91cdb35 database after its tree, drawn by
``scripts/layout_picture.py`` (cells coloured by unit, SRAMs in dark red).
The grey cells along the west edge are the port buffers of the west pins.

.. image:: second_route_clock_tree.png

Sign-off groups on the global-route database
--------------------------------------------

``signoff run`` with ``--only size,equiv,rtl,structure,crossings,gatesim``
read the 8140dcf global-route database (a scratch copy of the configuration
named it in place of the final database) against the RTL of c8e5dd5. All six
passed, among them ``rtl``, which had failed on the clock-tree database of
5f0c47a with 111 registers of the load queue (review R29)::

    PASS  rtl          6 of 6 items passed, 398 s
            note: compared only with scan_enable = 0, scan_mode = 0
    PASS  gatesim      22 of 22 items passed, 582 s

So the netlist of 8140dcf matches the frozen RTL, whose load queue differs
from it by the two changes of the sixth placement. No other group was run on
this database.

Detailed route of 8140dcf
-------------------------

The detailed router ran on jemalloc at 8 threads. Its first pass took 53
minutes and reached a peak of 35 GB, which is why the 91cdb35 route above was
stopped. It ended with 47,984 violations, most of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      399   1220      0   3046      0   1119      0    281      0    590      0     13
    Short                0   4168    163   1360     46   1024     44    373     12    255     45    179
    eolKeepOut           0  12618      0   2528      0   2027      0    327      0    179      0     64

Own checks on the global-route database
---------------------------------------

``make own-checks`` on the 8140dcf global-route database passed the floorplan
check (utilization 55.97% at the start of placement, aspect 1.301, macros,
halos, 1,954 pins on their edges and layers), the SLVT share (0% of 94,903
cells) and the scan chains (16 chains, 15 core and 1 ring, 10,865 flops, no
synchronizer first stage on a chain). The routing-layer check failed, as it
must on a database without detailed wires::

    check_route_layers: FAIL no signal net has a detailed wire, so the routing layers cannot be checked

``make own-checks-selftest`` passed on this machine: every own check refused
its bad cases (SLVT share over the limit, wires on M8 and on M1, chains that
mix domains, hold a synchronizer first stage or break).

The route was stopped in its second pass, at 90% with 19,431 violations 65
minutes in, so it has no DRC count and no GDS.
