Second placement, with port buffers at the pins
===============================================

This run placed the RTL as it stood in the working tree between 7602a02 and
8a24e46 (uncommitted changes to the load and store units), for wire length
alone as CI does, with the port buffer move that
`first_placement <first_placement.rst>`_ called for. The
netlist had 78,517 cells and 12,047 flops (10,340 um2), the core came out at
244.6 by 187.9 um, and 11,782 flops were replaced by scan flops.

Global placement moved 1,779 port buffers beside their pins. The rest belong
to the clock ports, or to north pins above the tag banks, whose buffers stay
where the placer put them::

    global_place: 1779 port buffers moved beside their pins

+----------------------------------+-----------+-------------+-----------+
| Point                            | WNS ps    | TNS ps      | Failing   |
+==================================+===========+=============+===========+
| legalized, before repair         | -774.3    | -380,665.9  | 1,469     |
+----------------------------------+-----------+-------------+-----------+
| after ``repair_timing -setup``   | -232.7    | -22,600.9   | 586       |
+----------------------------------+-----------+-------------+-----------+

The failing endpoints by unit after repair:

+-------------------------------+-----------+------------------------------------------+
| Unit                          | Endpoints | Example path                             |
+===============================+===========+==========================================+
| load queue                    | 249       | load pipe ``ls5_offset`` to              |
|                               |           | ``rob_violation_lq_index``, -232.7 ps    |
+-------------------------------+-----------+------------------------------------------+
| ``l2_wb_data`` outputs        | 119       | ``l2_wb_beat`` through the beat select   |
|                               |           | to ``l2_wb_data[39]``, -13.6 ps          |
+-------------------------------+-----------+------------------------------------------+
| data bank control             | 100       | ``merged_q``, -89.9 ps                   |
+-------------------------------+-----------+------------------------------------------+
| tag control                   | 63        | not examined                             |
+-------------------------------+-----------+------------------------------------------+
| store queue                   | 26        | ``tail_q``, -95.3 ps                     |
+-------------------------------+-----------+------------------------------------------+
| load pipes                    | 25        | ``event_blocked_fwd``, -149.8 ps         |
+-------------------------------+-----------+------------------------------------------+
| drain                         | 4         | not examined                             |
+-------------------------------+-----------+------------------------------------------+

The worst path is logic depth, 30 cells from a load pipe's LS5 offset register
through the load queue's overlap and oldest-flag pick::

    103.4  103.4 v g_load_pipe[0].u_load_pipe/ls5_offset[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     58.3 1380.4 v u_load_queue/_38554_/Y (AO22x2_ASAP7_75t_L)
   1387.1   data arrival time
   -228.9   slack (VIOLATED)

``rob_lq_ready`` still fails by 171.8 ps. Its port wire is now short, so what
is left is the logic behind an input that arrives at half the period. The
``l2_wb_data`` outputs leave through a multiplexer after the ``l2_wb_beat``
register rather than from flops, and miss their 40% budget. Timing-driven
placement of the next netlist closed all of these to within 5 ps
(`third_placement <third_placement.rst>`_), so no RTL change follows from this
run.

Not run: the clock tree, hold, and shift-mode timing. Two trial global routes
of this placement were stopped unfinished, one with the unbuffered clock nets
after 46 minutes and one without them after 84 minutes, both still in the
router's first pass. The timing-driven placement of the next run routed in 31
minutes.
