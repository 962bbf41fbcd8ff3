First global route after the clock tree
=======================================

``flow/global_route.tcl`` (as in 69b67e6) routed the shift-mode hold database
of `second_clock_tree <second_clock_tree.rst>`_ (RTL of 5f0c47a) globally on
M2 to M7, repaired slew, capacitance and timing on the router's parasitics,
and routed the changes incrementally. The stage took 66 minutes on eight
threads.

The route needed 19 extra iterations and then left no overflow on any layer::

    M2              823190        346597           42.10%             0 /  0 /  0
    M3             1113727        453139           40.69%             0 /  0 /  0
    M4              856284        314877           36.77%             0 /  0 /  0
    M5              950195        228708           24.07%             0 /  0 /  0
    M6             1078126        294225           27.29%             0 /  0 /  0
    M7              857928         62779            7.32%             0 /  0 /  0
    Total          5679450       1700325           29.94%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1179417 um

+------------------------------------+-----------+-------------+-----------+-----------+
| Point                              | Setup WNS | Setup TNS   | Hold WNS  | Hold TNS  |
|                                    | ps (SS)   | ps (SS)     | ps (FF)   | ps (FF)   |
+====================================+===========+=============+===========+===========+
| routed, before repair              | -417.5    | -387,425.5  | -40.3     | -123.3    |
+------------------------------------+-----------+-------------+-----------+-----------+
| after repair and incremental route | -123.7    | -771.9      | 18.7      | 0.0       |
+------------------------------------+-----------+-------------+-----------+-----------+

``repair_design`` fixed 133 slew and 12 capacitance violations with 251
buffers. Setup repair then reached the same wall as after the tree::

    Startpoint: g_load_pipe[0].u_load_pipe/ls5_offset[1]$_DFF_P_
    Endpoint: u_load_queue/rob_violation_lq_index[0]$_DFF_P_
                                 -123.7   slack (VIOLATED)
    [WARNING RSZ-0062] Unable to repair all setup violations.

The design area is 27,103 um2 (61% of the core), and ``check_antennas`` found
no violation. The report index path into the load queue is now the one thing
that keeps setup open at every stage from the fifth placement on, so the next
step is in the RTL, not in the flow.

The script file was edited on disk while this run read it, and OpenROAD
stopped on a garbled command after the reports (``invalid command name
"ort_design_area"``). The figures above come from the reports before that
line. The database it wrote is not used further, and detailed routing did not
start.
