Fifth placement: the flush select moved last
============================================

Commit 5f0c47a, placed as the fourth. Synthesis gave 74,746 cells with 11,122
flops and 9,741 um2 (36.0% LVT, no SLVT). The floorplan from 56% starting
utilization is a core of 241.380 x 185.490 um (44,774 um2, aspect 1.301) in a
die of 245.700 x 189.810 um. Global placement took 37 minutes and moved 1,932
port buffers beside their pins.

Scan stitching put 10,814 core flops on chains 0 to 14 (720 or 721 each) and
the 51 ring flops on chain 15, with 23.6 mm of stitch wire estimated from pin
to pin. The seven synchronizer first stages are on no chain.

Detailed placement ended at WNS -82.0 ps and TNS -261.5 ps. No path from
``rob_flush_valid`` is among the worst any more. The worst now run from the
invalidation's line search and the store broadcast into the load queue's
report index, 28 levels with the report flop placed by its south-edge port::

    Startpoint: u_cache/u_miss_unit/line_search_line[23]$_DFF_P_
    Endpoint: u_load_queue/rob_violation_lq_index[0]$_DFF_P_
         1   23.2   22.2   35.9 1192.3 v place8077/Y (BUFx10_ASAP7_75t_L)
                   121.2   39.4 1231.7 v u_load_queue/rob_violation_lq_index[0]$_DFF_P_/D
                                 -82.0   slack (VIOLATED)

These paths met timing in the third placement at 16 entries, so their slack
moves with placement. This database goes on to the clock tree, whose repair
works on them with propagated clocks.

+-------------------------+----------+-----------+------------+
| Run                     | WNS ps   | TNS ps    | Area um2   |
+=========================+==========+===========+============+
| fourth placement        | -85.1    | -144.4    | 10,730     |
+-------------------------+----------+-----------+------------+
| fifth placement         | -82.0    | -261.5    | 10,735     |
+-------------------------+----------+-----------+------------+

Area is the placed design area less the 14,348 um2 of SRAMs.
