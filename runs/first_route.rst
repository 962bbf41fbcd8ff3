First route, on the RTL of b609a9f
==================================

This run took the database of `first_clock_tree <first_clock_tree.rst>`_
(RTL of b609a9f, `SQ_DEPTH` 16) through global route with
``flow/global_route.tcl`` and into detailed route with
``flow/detail_route.tcl``. It set the M6 adjustment that later runs use.
Detailed route did not finish (see the end), so this run made no GDS.

Global route
------------

The first global route ran 24 of its 50 rounds in 50 minutes without
clearing its overflow, each round slower than the last, and was stopped. A
route of five rounds from the same database showed where it stuck::

    M6              839829        260023           30.96%             3 /  0 / 944
    Total          5589947       1747987           31.27%             9 /  1 / 1071

Nine tenths of the overflow was on M6, over the data banks 3 and 4 and the
channel between them, within 60 um of the south edge. The banks block M1 to
M4, so M6 is the only horizontal layer over them, and the bank read chain
crosses the two abutted banks between channel 1 and channel 2 near their read
pins (``bank_read_data`` and the chain's own nets). The same count without
the hold buffers was no better (1,049 on M6), so the buffers are not the
cause. M7 carried 5.5% of its capacity.

+---------------------------+---------------------------+
| M6 adjustment             | Overflow after five rounds|
+===========================+===========================+
| 0.25 (the platform's)     | 1,071                     |
+---------------------------+---------------------------+
| 0.10                      | 467                       |
+---------------------------+---------------------------+
| 0.00                      | 83                        |
+---------------------------+---------------------------+

With the M6 adjustment at 0.05 and the rest as the platform sets them, the
route cleared its overflow in 14 rounds and 12 minutes::

    M6             1104345        309976           28.07%             0 /  0 /  0
    Total          5854463       1726798           29.50%             0 /  0 /  0

The second attempt at the stage repaired setup with ``scan_enable`` released,
and spent its effort on the enable's paths to the SE pins, as the first clock
tree had. It was stopped. The third left six nets over the slew limit of
320 ps (the clock mux select nets, which case analysis holds constant so that
``repair_design`` skips them, and one ``page_q`` bit that feeds 16 entries at
D and SI alike) and was repeated with the repair below.

+---------------------------------------+----------+-------------+---------+
| Point (SS, router's parasitics)       | WNS ps   | TNS ps      | Hold ps |
+=======================================+==========+=============+=========+
| after the route, before repair        | -253.8   | -98,088.4   | -9.8    |
+---------------------------------------+----------+-------------+---------+
| after repair, third attempt           | -61.2    | -632.8      | +15.0   |
+---------------------------------------+----------+-------------+---------+
| after repair, fourth attempt          | -34.5    | -403.6      | +14.0   |
+---------------------------------------+----------+-------------+---------+

``repair_design`` fixed 158 slew violations on the routed lengths and
inserted 239 buffers, and setup repair resized 395 cells (300 of them to LVT).
The fourth attempt repairs setup, hold with the scan enable released, setup
again, and then slew with both scan controls released. Hold repair added 65
buffers. ``check_antennas`` found nothing, since the platform's LEF has no
antenna rules. The stage took 54 minutes and 3.8 GB.

The worst path left is the input ``rob_lq_alloc`` into
``u_load_queue/rob_lq_ready`` (-34.5 ps), then the data bank control's
``merged_q`` and the load queue's ``rob_violation_lq_index``, each within
30 ps.

Detailed route
--------------

The detailed router started on the repaired database, and its memory passed
24 GB a fifth of the way through its first pass with the C library's
allocator. It was stopped there. Later runs start the router with jemalloc
preloaded (``flow/flow.mk``). The route did not reach its DRC count, so no
figure of this run comes from detailed routing, and the RTL then changed
(`fourth_placement <fourth_placement.rst>`_), so the run was not repeated.
