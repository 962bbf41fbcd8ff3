Third placement, timing-driven with port buffers at the pins
============================================================

This run placed the RTL of b609a9f (the miss unit change was in the working
tree when synthesis read it) with ``make route-trial``: timing-driven global
placement, the port buffer move of `second_placement <second_placement.rst>`_,
legalization, setup repair and the trial global route. The netlist had 78,415
cells and 12,047 flops (10,325 um2). The core came out at 244.5 by 187.9 um,
and 11,782 flops were replaced by scan flops.

+----------------------------------+-----------+-------------+-----------+----------+
| Point                            | WNS ps    | TNS ps      | Failing   | Minutes  |
+==================================+===========+=============+===========+==========+
| after timing-driven global place | -171.0    | -19,266.0   |           | 35       |
+----------------------------------+-----------+-------------+-----------+----------+
| legalized, before repair         | -169.3    | -19,618.3   | 306       |          |
+----------------------------------+-----------+-------------+-----------+----------+
| after ``repair_timing -setup``   | -4.4      | -11.5       | 5         | 2.4      |
+----------------------------------+-----------+-------------+-----------+----------+

Global placement moved 1,812 port buffers beside their pins. Repair resized
346 cells (234 of them to LVT), added 43 buffers and cloned 5 gates. The
paths left run from the store pipe's broadcast registers into the load queue's
violation report::

    Startpoint: u_store_pipe/bcast_ppn[35]$_DFF_P_
    Endpoint: u_load_queue/rob_violation_lq_index[0]$_DFF_P_
                                  -4.4   slack (VIOLATED)

The placed timing is within 5% of the period (the plan's bar is -61 ps), with
no SLVT cell in the block. The wire length placement of the same kind of
netlist left -232.7 ps, so the paths that `second_placement
<second_placement.rst>`_ laid at the RTL's door are closed by placement, and
the layout can go on from this database.
