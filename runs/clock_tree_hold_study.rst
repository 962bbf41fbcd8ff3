Clock tree hold study
=====================

This study took the placed database of 8140dcf (the fifth placement,
reproduced exactly) through ``flow/cts.tcl`` up to its repair, and counted
the hold misses at FF with the 20 ps margin and ``scan_enable`` released, as
the repair sees them. It asked why the tree needs about 13,000 hold buffers
against the 5,000 to 10,000 of review finding R12. The full stage, run once
more with the scripts unchanged at 4 threads, repeated the second clock tree
exactly: 13,198 hold buffers (962.1 um2), setup -99.7 ps, and
``RSZ-0064`` at the end of hold repair.

Where the misses are
--------------------

+---------------------------+-----------+------------------+
| Endpoint                  | Endpoints | Hold TNS ps      |
+===========================+===========+==================+
| scan input (SI)           | 8,402     | -96,383          |
+---------------------------+-----------+------------------+
| input port to D           | 3,156     | -118,134         |
+---------------------------+-----------+------------------+
| SRAM inputs               | 765       | -14,765          |
+---------------------------+-----------+------------------+
| register to D             | 495       | -8,125           |
+---------------------------+-----------+------------------+

Two thirds are scan hops. A hop from QN straight to SI has about 31 ps of
clock-to-output at FF against 6.8 ps of SI hold and 8 ps of uncertainty, so
it misses the 20 ps margin even without skew. Hops between flops on one leaf
buffer have a median slack of 18.7 ps, and the median falls as the launch and
capture clock paths part higher in the tree, because the 5% derate applies to
the unshared part (15.2 ps one cell from the split, 9.5 ps five cells away).
5,846 hops join flops behind different clock gates, median 9.8 ps. The real
skew between such flops is small (0.5 ps on average). The count moves by
about 500 scan endpoints a picosecond of margin:

+------------------+--------+--------+-------+-------+-------+
| Margin ps        | 20     | 15     | 10    | 5     | 0     |
+==================+========+========+=======+=======+=======+
| failing, all     | 12,814 | 9,604  | 7,414 | 5,301 | 4,059 |
+------------------+--------+--------+-------+-------+-------+
| of which SI      | 8,393  | 5,548  | 3,735 | 1,992 | 1,039 |
+------------------+--------+--------+-------+-------+-------+

The input ports come next. Their minimum input delay of zero counts from the
early arrival at the reference register while the capture flop is timed
late, so every port path pays about 30 ps of the tree at FF. The tree itself
adds little: its eight delay buffers in front of the ungated register tree
overshoot by 16.5 ps at FF, and the SRAMs, which hang on that tree, are
clocked about 14 ps after the flops that write them.

Of the hold buffers that the full stage added, 59% drive only SI pins, 9%
drive D and SI, 21% drive D pins straight from input-port buffers, 9% other
D pins and 2% SRAM pins.

Tree settings
-------------

Each setting was judged by the counts before repair. None moved the count by
more than 3%, and each cost setup or hold elsewhere:

+-----------------------------------------+-----------+----------+----------+-----------+
| Tree                                    | Hold ends | Hold WNS | Setup WNS| Setup TNS |
+=========================================+===========+==========+==========+===========+
| as built                                | 12,827    | -85.3    | -114.1   | -18,440   |
+-----------------------------------------+-----------+----------+----------+-----------+
| ``-no_insertion_delay``                 | 13,172    | -135.8   | -244.9   | -25,094   |
+-----------------------------------------+-----------+----------+----------+-----------+
| clusters of 40 within 50 um             | 12,420    | -134.5   | -154.3   | -26,427   |
+-----------------------------------------+-----------+----------+----------+-----------+
| core clock mux held by the ports        | 13,030    | -83.2    | -119.6   | -19,234   |
+-----------------------------------------+-----------+----------+----------+-----------+
| the same, one delay buffer fewer        | 12,809    | -66.3    | -134.3   | -16,436   |
+-----------------------------------------+-----------+----------+----------+-----------+

``-delay_buffer_derate`` changed nothing, since the delay buffers come from
insertion-delay balancing.

Clock slew at the core clock mux
--------------------------------

``clock_tree_synthesis`` moves the core clock mux from beside the clock ports
at (38.8, 2.4) um to the middle of the block at (116.6, 92.3) um, and 233 of
the 250 clock gates by 18 um on average. The 170 um of unbuffered wire from
the ports to the mux costs 89 ps of latency at FF and leaves the mux over the
320 ps slew limit (512 ps at ``u_core_clock_mux/_4_/A2``). With the mux held
by the ports the three slew misses clear and the mean latency falls from
523 to 429 ps at SS.

What follows
------------

The scripts stay as they are for the second route. The changes that would
lower the count are outside the tree: scan stitching that keeps consecutive
flops under one clock gate and leaf cluster, minimum input delays that count
from the tree's latency, and a smaller hold margin once a routed run shows how
much hold moves after the tree. The core clock mux must be held in place
before the tree to clear its slew misses. None of these has been run.
