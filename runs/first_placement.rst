First placement of the full RTL
===============================

``make place`` ran on the netlist of `first_synthesis <first_synthesis.rst>`_
(RTL at 7602a02) with eight threads. The floorplan stage made a core of 244.0
by 187.9 um inside a die of 248.3 by 192.2 um, placed the ten SRAMs as the plan
draws them, put 1,109 pins on the west edge, 277 on the north, 409 on the east
and 155 on the south, and inserted 4,306 end caps and 1,597 taps. The scan
stage replaced 11,766 flops and kept the 7 synchronizer first stages.
``check_floorplan`` passed on the placed design, with 55.98% utilization at the
start of placement and an aspect of 1.299.

Global placement for wire length
--------------------------------

The first attempt ran ``global_placement -timing_driven``. Its second timing
pass reworks buffers net by net, and after 20 minutes it had done 21,300 of
71,344 nets::

    Iteration |   Area    | Removed | Inserted |   Pins
        21300 |     -0.6% |    3105 |      907 |     50044

It was stopped, and this run placed for wire length alone (2.5 minutes), with
setup repaired once the cells were legal. The timing-driven placement, run to
its end in `timing_driven_placement <timing_driven_placement.rst>`_, took 35
minutes and left -7.0 ps after repair, so ``make place`` places timing-driven
and only CI places for wire length.

Placed timing
-------------

The critical paths after legalization and ``repair_timing`` (13 minutes):

+--------------------------------------------------------+-----------+
| Path                                                   | Slack ps  |
+========================================================+===========+
| ``rob_lq_alloc[1]`` to ``rob_lq_ready`` (load queue)   | -156.9    |
+--------------------------------------------------------+-----------+
| miss unit ``op_line_q`` to ``ls5_tag`` (load pipe 1)   | -96.9     |
+--------------------------------------------------------+-----------+
| load pipe ``ls5_offset`` to ``rob_violation_lq_index`` | -86.7     |
+--------------------------------------------------------+-----------+
| load queue entry ``state`` registers                   | -72.6     |
+--------------------------------------------------------+-----------+
| data bank 0 address                                    | -62.1     |
+--------------------------------------------------------+-----------+
| ``l2_wb_data`` outputs                                 | -60.5     |
+--------------------------------------------------------+-----------+

+----------------------------------+-----------+-------------+-----------+
| Point                            | WNS ps    | TNS ps      | Failing   |
+==================================+===========+=============+===========+
| legalized, before repair         | -609.5    | -262,959.6  | 1,089     |
+----------------------------------+-----------+-------------+-----------+
| after ``repair_timing -setup``   | -156.9    | -9,279.5    | 275       |
+----------------------------------+-----------+-------------+-----------+

Before repair the worst path ran from the store queue head pointer
(``sq_head``) through five buffer levels of fanout and the tag-bank arbitration
into the tag bank's address, 29 cells and 1,752 ps. Repair took that path off
the list, but the block still misses the plan's bar of 5% of the period (61 ps)
by a wide margin, so the layout must not go on from this netlist.

In the worst path, 150 ps of the 157 ps sit on the input port's own wire::

     1   29.4  232.5  149.5  759.3 ^ rob_lq_alloc[1] (in)
     4    3.5   20.7   44.3  803.6 ^ u_load_queue/_33346_/Y (BUFx12f_ASAP7_75t_L)

Wire length placement had left the port buffer near the load queue, so the
outside driver (``BUFx2_ASAP7_75t_R``) saw 29.4 fF. Global placement now moves
every port buffer beside its pin before ``repair_design``. On this placement
that took the port's load from 27.6 fF to 0.9 fF. The other paths are logic
depth inside the units (load queue, load pipe, miss unit) and need pipelining
in the RTL.

Not run: the trial global route, the clock tree, hold, and the shift mode's
timing, which the flow does not repair.
