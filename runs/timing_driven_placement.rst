Timing-driven placement and the trial global route
==================================================

This run placed the full netlist (``SQ_DEPTH`` 16, RTL between commits cc99170
and 7602a02, synthesized as in first_synthesis.rst) with timing-driven global placement, then
legalized, repaired setup and ran a trial global route. Eight threads. The
scripts were the flow's stage scripts of that hour, with
``global_placement -timing_driven`` at a target density of 0.62.

.. image:: timing_driven_placement.png

The picture colours cells by unit: load queue dark blue, load pipes light blue,
store queue orange, store pipe light orange, tag control dark green, data bank
control light green, miss unit purple, counters and ring node dark grey, other
logic light grey, and the ten SRAMs dark red.

Timing at the slow corner
-------------------------

=================================== ========== ============ =====================
Point                               WNS (ps)   TNS (ns)     Time (8 threads)
=================================== ========== ============ =====================
after timing-driven global place    -178.6     -28.50       35 min
after legalization and repair       -7.0       -0.025       3 min
after trial global route            -671.1     -227.3       35 min
=================================== ========== ============ =====================

Before repair, every failing path began at a reorder buffer input, which
arrives at 50% of the period and fans out to every queue entry::

    -178.6  rob_lq_alloc[*]        -> u_load_queue/rob_lq_ready
    -137.8  rob_flush_valid        -> u_store_queue/entry_addr_known[*]
    -132.1  rob_flush_lq_index[*]  -> u_load_queue/g_entry[*].state[2]
     -97.0  rob_lq_retire[*]       -> u_load_queue/g_entry[*].state[2]
     -52.0  u_load_queue/lq_tail   -> u_load_queue/rob_violation_lq_index

After repair three endpoints were left, within 7 ps::

     -7.0  rob_lq_alloc[0] -> u_load_queue/rob_lq_ready   (17 cells, 551 ps after the port)
     -4.6  u_load_queue/lq_tail[5] -> u_load_queue/rob_violation_lq_index[0]
     -2.6  rob_flush_lq_index[1] -> u_load_queue/event_order_clear

The placed timing is within 5% of the period (the bar is -61 ps). A run of the
same stages with global placement for wire length alone reached only -156.9 ps
after repair (first_placement.rst), so global placement stays timing-driven.
The -671 ps after the trial global route comes from the router's estimate with
unbuffered long nets and no clock tree, and is examined with the clock tree.

Trial global route (finding R11)
--------------------------------

The router needed 20 extra iterations, then left no overflow (``GRT-0096``,
total usage 30.9%, highest layer M2 at 42.4%). Usage of the tracks in the
regions that the plan watches:

============================= ============== ============ ==========
Region                        horizontal %   vertical %   overflow
============================= ============== ============ ==========
beside tag bank 0             17.5           34.4         0
beside tag bank 1             21.6           20.4         0
under the tag banks           44.7           16.9         0
bank channel 0                11.6           20.4         0
mouth of bank channel 0       38.6           34.7         0
bank channel 1                21.5           45.1         0
mouth of bank channel 1       41.4           51.8         0
bank channel 2                22.8           45.2         0
mouth of bank channel 2       38.9           45.2         0
bank channel 3                7.8            32.1         0
mouth of bank channel 3       24.8           22.0         0
============================= ============== ============ ==========

No overflow is left around the tag banks or in the bank channels. Not run: the
clock tree, hold, detailed routing and the pin-access check of a trial detailed
route, which R11 also asks for.
