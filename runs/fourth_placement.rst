Fourth placement: the second review's fixes at SQ_DEPTH 12
==========================================================

Commit 6da3c3d: the RTL with ``SQ_DEPTH`` 12, the ring node number and the tag
control and miss unit fixes, placed by ``make place`` with eight threads and
timing-driven global placement, then stitched into 16 scan chains before
detailed placement. Synthesis gave 74,930 cells with 11,122 flops and
9,755 um2 (37.3% LVT, no SLVT).

Detailed placement with ``repair_timing -setup`` ended at WNS -85.1 ps and TNS
-144.4 ps at the slow corner with ideal clocks. The five worst paths all start
at ``rob_flush_valid``, whose budget leaves 550 ps inside the block::

    Startpoint: rob_flush_valid (input port clocked by clk)
    Endpoint: u_load_queue/rob_lq_ready$_SDFF_PN0_
         5   33.2   16.5   29.0  669.7 v wire14128/Y (BUFx12f_ASAP7_75t_L)
         1    2.3   62.8  124.7  794.5 ^ u_load_queue/_34421_/Y (NAND2x2_ASAP7_75t_L)
                                 -85.1   slack (VIOLATED)

The flush selected the new tail ahead of a 6-bit subtract and its compare, so
the late input passed 16 levels after a long wire from the south edge. Commit
5f0c47a compares both counts first and lets ``rob_flush_valid`` select between
the two results. The function is unchanged and the bench passes. The
placement was not taken further.

+-------------------------+----------+-----------+------------+
| Run                     | WNS ps   | TNS ps    | Area um2   |
+=========================+==========+===========+============+
| third placement         | -4.4     | -11.5     |            |
+-------------------------+----------+-----------+------------+
| fourth placement        | -85.1    | -144.4    | 10,730     |
+-------------------------+----------+-----------+------------+

Area is the placed design area less the 14,348 um2 of SRAMs, as detailed
placement reports it. Not run on this placement: the
clock tree, hold and routing.
