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
| after ``repair_timing -setup``   | -4.4      | -11.5       | 6         | 2.4      |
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

Trial global route (R11)
------------------------

The trial route left out the unbuffered clock nets (more than 200 sinks) and
routed the other 79,553 nets in 32 minutes. It needed 23 extra iterations and
then left no overflow::

    Total          5589941       1723637           30.83%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1201350 um

M2 is the fullest layer at 43.9%. The share of the raw tracks that the routes
take in the regions the plan watches, from ``route_trial.txt``:

+------------------------------+--------------+------------+----------+
| Region                       | Horizontal % | Vertical % | Overflow |
+==============================+==============+============+==========+
| beside tag bank 0            | 18.9         | 33.5       | 0        |
+------------------------------+--------------+------------+----------+
| beside tag bank 1            | 22.8         | 19.9       | 0        |
+------------------------------+--------------+------------+----------+
| under the tag banks          | 45.3         | 17.7       | 0        |
+------------------------------+--------------+------------+----------+
| bank channel 0               | 11.2         | 20.8       | 0        |
+------------------------------+--------------+------------+----------+
| mouth of bank channel 0      | 39.1         | 30.4       | 0        |
+------------------------------+--------------+------------+----------+
| bank channel 1               | 20.4         | 44.2       | 0        |
+------------------------------+--------------+------------+----------+
| mouth of bank channel 1      | 41.7         | 49.0       | 0        |
+------------------------------+--------------+------------+----------+
| bank channel 2               | 21.7         | 43.6       | 0        |
+------------------------------+--------------+------------+----------+
| mouth of bank channel 2      | 40.1         | 45.0       | 0        |
+------------------------------+--------------+------------+----------+
| bank channel 3               | 8.3          | 34.3       | 0        |
+------------------------------+--------------+------------+----------+
| mouth of bank channel 3      | 25.7         | 26.7       | 0        |
+------------------------------+--------------+------------+----------+

The figures count raw tracks and leave out the grid's straps and the SRAM
obstructions, so they understate the real use, most of all over the banks. The
mouths of the middle channels and the band under the tag banks are the
busiest places, at about half of their tracks.

With the router's parasitics the worst slack falls to -691.0 ps (TNS
-161,103.8 ps). The clocks are still ideal. The worst path shows the cause, a
routed net of 69 fF on a single AO21x1 in the data bank control, whose slew
then costs the next buffer 520 ps::

     1   69.1 1125.6  329.4  855.4 ^ u_cache/u_data_ctrl/_11179_/Y (AO21x1_ASAP7_75t_R)
     1    1.6   61.8  520.3 1375.7 ^ u_cache/u_data_ctrl/place9516/Y (BUFx6f_ASAP7_75t_R)
                             -691.0   slack (VIOLATED)

With placement's parasitics the same path met timing, so the route made that
net much longer than its estimate. The route stage must therefore run
``repair_design`` and ``repair_timing`` on the router's parasitics before the
detailed route. The trial itself repairs nothing.

Not run: the clock tree, hold, shift-mode timing, detailed routing and the
pin-access check of a trial detailed route that R11 also asks for.
