Sixth placement: the report pick as log-depth searches
======================================================

Commit 91cdb35, on the floorplan and flow of the fifth placement. Synthesis
gave 74,984 cells with 11,122 flops and 9,760 um2 (37.0% LVT, no SLVT); the
load queue grew from 2,883 to 2,916 um2. The outline is unchanged: a core of
241.380 x 185.490 um in a die of 245.700 x 189.810 um.

The fifth placement (reproduced exactly on this machine at 8 threads) ended
at WNS -82.0 ps on the paths from the line search, the store broadcast and
load pipe LS5 into ``rob_violation_lq_index``. Each path spent about 740 ps
of its 1,219.5 ps in the load queue, in series: the flag merge, a select of
the candidate vector by ``|(flags & from_head)``, a 32-bit prefix OR, the
one-hot pick and the encoder, then the retire-count select.

The pick now runs two pairwise searches side by side, one over the flags
above the head and one over the whole queue, each giving the index directly
in five levels, and selects between them at the end. The head masks come from
registers only. With that alone the worst path moved to ``rob_lq_ready``
(-36.1 ps, from ``rob_lq_retire``), so the ready logic now compares the
occupancy for every allocate and retire count from the pointers, and the late
ROB inputs only select a result. No register changed, and the module proves
equal to the previous one (``equiv_induct``, 4,326 of 4,326 points).

The worst path now enters the load queue at 630 ps and spends 535 ps there::

    Startpoint: u_store_pipe/bcast_ppn[18]$_DFF_P_
    Endpoint: u_load_queue/rob_violation_lq_index[4]$_DFF_P_
       1    2.9   48.3   70.6   70.6 ^ u_store_pipe/bcast_ppn[18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       3    8.7   29.1   35.5  630.3 ^ u_load_queue/place8957/Y (BUFx6f_ASAP7_75t_R)
                  28.8    0.6 1165.5 v u_load_queue/rob_violation_lq_index[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                -6.2   slack (VIOLATED)

The first 630 ps are the load pipe's compare of its LS5 address against the
store broadcast (``pipe_flag``), which is now the larger share of the path.

+----------------------------------+----------+-----------+------------+
| Run                              | WNS ps   | TNS ps    | Area um2   |
+==================================+==========+===========+============+
| fifth placement                  | -82.0    | -261.5    | 10,735     |
+----------------------------------+----------+-----------+------------+
| pick change only                 | -36.1    | -49.3     | 10,723     |
+----------------------------------+----------+-----------+------------+
| sixth placement (pick and ready) | -6.2     | -18.5     | 10,714     |
+----------------------------------+----------+-----------+------------+
| c8e5dd5 (head slots as wires)    | -4.5     | -8.1      | 10,725     |
+----------------------------------+----------+-----------+------------+

Area is the placed design area less the 14,348 um2 of SRAMs. The placed
timing is within the 5% bar of -61 ps. The same flow on c8e5dd5, whose load
queue keeps the second and third head slots as wires (the same function, but
synthesis maps some gates differently), gave 74,605 cells (36.5% LVT) and WNS
-4.5 ps, on a path from the line search into ``rob_violation_lq_index[5]``.

The clock tree and routing of the 91cdb35 database are in
`second_route <second_route.rst>`_.
