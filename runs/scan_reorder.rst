Scan chain reorder on the third clock tree
==========================================

On the tree database of c8e5dd5 (``4_1_cts_tree.odb`` of
`third_clock_tree <third_clock_tree.rst>`_), hold repair in ``flow/cts.tcl``
added 10,778 buffers, two thirds of them on scan hops. The chains had been
ordered by location before the tree existed, so 7,674 of the 10,849 hops ran
between flops on different leaf buffers. At FF in shift mode, with
``scan_enable`` released, none of the 3,175 hops within one leaf net had less
than 13.8 ps of hold slack, while the hops between leaf nets had a median of
9.7 ps and 3,933 of them were under the 10 ps margin.

``flow/scan_reorder.tcl`` orders the chains again once the tree is built. It
walks the 16 chains from their ports, groups each domain's flops by the
buffer that drives their clock net, and deals the groups to the domain's
chains from west to east by their centers, at each chain's stitched length.
Only a group that straddles the cut between two chains is split. Inside a
chain the groups are ordered by location between the chain's head and tail
pins, and the flops of each group from where the chain enters it towards the
next group. The ports, port buffers, lengths and domains stay as the stitch
left them, and no synchronizer second stage ends a chain. 1,295 leaf nets
carry scan flops, and 677 of them had been split over two or more chains.

Run
---

A session that repeats ``flow/cts.tcl`` up to its second ``read_sdc`` (both
corners, propagated clocks, clock wires on M5) sourced the script on the tree
database and wrote the result. The script took 16 s at two threads::

    scan_reorder: core domain, 10814 flops on 1291 leaf nets over chains 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14
    scan_reorder: ring domain, 51 flops on 4 leaf nets over chains 15
    scan_reorder: 9704 SI pins reconnected, 0 chain buffers removed
    scan_reorder: 3175 to 9560 of 10849 hops within one leaf net, stitch wire 22436.8 to 45818.9 um

Both databases were then timed in sessions of one corner with placement
parasitics: shift mode at FF with ``scan_enable`` released, and functional
mode at SS. ``repair_timing -hold -hold_margin 10`` ran once on each, with
both corners loaded and the shift constraints.

+--------------------------------------------------+-----------+-----------+
| Tree database                                    | stitched  | reordered |
+==================================================+===========+===========+
| scan hops within one leaf net                    | 3,175     | 9,560     |
+--------------------------------------------------+-----------+-----------+
| stitch wire estimate, um                         | 22,437    | 45,819    |
+--------------------------------------------------+-----------+-----------+
| hold endpoints failing at FF, shift mode         | 3,859     | 2,831     |
+--------------------------------------------------+-----------+-----------+
| hold TNS at FF, shift mode, ps                   | -64,828   | -48,772   |
+--------------------------------------------------+-----------+-----------+
| hold WNS at FF, shift mode, ps                   | -68.1     | -68.9     |
+--------------------------------------------------+-----------+-----------+
| scan hops failing at FF, shift mode              | 1,219     | 201       |
+--------------------------------------------------+-----------+-----------+
| scan hops under 10 ps at FF, shift mode          | 3,933     | 542       |
+--------------------------------------------------+-----------+-----------+
| hold endpoints failing at FF, functional mode    | 4,032     | 3,004     |
| with ``scan_enable`` released                    |           |           |
+--------------------------------------------------+-----------+-----------+
| endpoints under the margin (``RSZ-0046``)        | 7,299     | 3,885     |
+--------------------------------------------------+-----------+-----------+
| hold buffers inserted (``RSZ-0032``)             | 10,125    | 5,502     |
+--------------------------------------------------+-----------+-----------+
| time of the hold repair                          | 639 s     | 163 s     |
+--------------------------------------------------+-----------+-----------+
| setup WNS / TNS at SS, functional mode, ps       | -152.4 /  | -151.4 /  |
|                                                  | -20,654   | -19,076   |
+--------------------------------------------------+-----------+-----------+
| setup endpoints failing at SS                    | 546       | 473       |
+--------------------------------------------------+-----------+-----------+

The reorder halves the hold buffers and leaves setup slightly better. The
price is wire: a leaf net's flops are spread over 15 um (median, half
perimeter) and interleaved with other leaf nets, so a chain now crosses each
cluster once instead of sweeping its strip. The estimate doubles to 45.8 mm,
which is 2.3% of the third route's 1,015 mm of detailed wire. Of the 1,289
hops that still join two leaf nets, 542 are under the margin.

``scripts/check_scan_chains.tcl`` passed on the reordered database::

    check_scan_chains: PASS 16 chains run from scan_in[i] to scan_out[i] through SI pins
    check_scan_chains: PASS no chain mixes the clock domains (15 core, 1 ring chains)
    check_scan_chains: PASS 10865 flops on chains of 51 to 721, 7 synchronizer first stages off them

The scan shift simulation reads the netlist and takes only the chain lengths
from ``scan_chains.txt``, so it does not depend on the order. It passed on the
netlist of the reordered database with the stitch report's lengths in 2.4
minutes (``scan_shift: PASS chain 14, the pattern leaves after 721 flops``).
The first and last flops named in ``scan_chains.txt`` are stale after the
reorder. ``scan_reorder.txt`` lists the new ones and starts with the same
three columns, so you can give it as ``SCAN_CHAINS``. With the SI pin of one
flop of chain 3 left open, the script stopped at its first walk::

    [ERROR FLW-0063] chain 3 reaches 0 scan sinks after 4 flops at u_event_counters/_0181_

Clock skew
----------

``scripts/clock_skew.tcl`` reads the late arrival of every register's active
clock edge at each corner, lists the SRAM clock pins apart, and compares the
launch and capture registers of the worst setup and the worst hold path into
each register endpoint. It runs in the flow's environment (``SLOW_LIB_FILES``,
``FAST_LIB_FILES``, ``SET_RC_TCL``, ``SDC_FILE``)::

    SKEW_DB=4_1_cts_tree.odb openroad -exit -no_init -threads 2 scripts/clock_skew.tcl

``SKEW_SPEF_SLOW`` and ``SKEW_SPEF_FAST`` replace the placement estimate by
extracted parasitics, and ``SKEW_SDC`` and ``SKEW_CLOCK`` choose other
constraints and another clock. The core clock reaches 10,819 registers and
the 10 SRAMs:

+---------------------------------------+----------------+----------------+
| Arrivals at clk pins, ps              | SS             | FF             |
+=======================================+================+================+
| tree database, registers              | 414.7 to 545.0 | 247.3 to 337.7 |
|                                       | mean 480.7     | mean 288.7     |
+---------------------------------------+----------------+----------------+
| tree database, SRAMs                  | 427.1 to 487.9 | 261.6 to 298.4 |
+---------------------------------------+----------------+----------------+
| tree database, capture minus launch   | -111.5 to      | -84.9 to       |
| on setup paths                        | 104.6          | 66.7           |
+---------------------------------------+----------------+----------------+
| tree database, the same on hold paths | -107.1 to      | -75.4 to       |
|                                       | 104.6          | 66.7           |
+---------------------------------------+----------------+----------------+
| third route with sign-off's SPEF,     | 400.1 to 559.1 | 232.0 to 350.5 |
| registers                             | mean 472.3     | mean 285.5     |
+---------------------------------------+----------------+----------------+

The register arrivals spread by 130.3 ps at SS and 90.4 ps at FF on the tree
database, and by 159.0 and 118.5 ps after routing. ``report_clock_skew`` on
the same database gives 319.7 ps of setup skew at SS, because it counts the
clock gates' enable checks as captures and adds the uncertainty. Its
``-clocks`` option fails in this OpenROAD, so the script does not use it.
With the shift constraints and ``SKEW_CLOCK=scan_clk`` the script fails,
because ``scan_enable`` held at 1 stops the rising edge at every clock gate::

    clock_skew: FAIL corner slow gives a propagated arrival for 1608 of 10872 register clock pins

Not run
-------

``flow/cts.tcl`` does not source the reorder yet, so the full stage with it,
the shift-mode repair, routing and sign-off were not run. The buffer counts
above come from a hold repair straight on the tree database, without the
setup repair that the stage runs first, and differ from the stage's own
count. The longer chains were not routed, so their cost in congestion is not
known. No design has a lockup latch on a chain, so that case was not tried.

Fault found on the fourth route
-------------------------------

As first written, the reorder moved the pin that leads from each chain's
last QN to ``scan_out`` onto the chain's new last flop. On one chain of the
`fourth route <fourth_route.rst>`_ that pin was the input of a repair
buffer that also drives logic of load pipe 1, and ``signoff equiv`` found 20
registers whose next states differed. The reorder now keeps each chain's
stitched last flop at its end and refuses a chain whose end would move. On
a tree rebuilt from the fourth route's placed database it passes ``signoff
equiv`` and the chain check, with 9,526 of 10,849 hops within one leaf net.
