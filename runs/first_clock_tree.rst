First clock tree, with the SRAMs on the register tree
=====================================================

This run built the clock trees on the placed database of
`third_placement <third_placement.rst>`_ with ``flow/cts.tcl`` and
``flow/shift_hold.tcl``, then repaired setup at SS and hold at FF. The stage
took 31 minutes on 8 threads and 2.2 GB.

Tree structure
--------------

The tree builder uses BUFx12f (LVT) throughout, with clock wires estimated on
M5. It splits the core clock into a tree for the 258 clock gates and one for
the 1,588 ungated flops, and balances the two with a chain of nine delay
buffers at the root of the register tree. The mean latency at the registers
is 486 ps at SS and 292 ps at FF.

Three things were changed from the stock tree after looking at the latencies
of each group of sinks and at the paths.

+----------------------------------+----------------+----------------+------------------+
| Tree                             | Setup TNS ps   | Hold TNS ps    | Hold failures    |
|                                  | (SS, no repair)| (FF, no margin)| at SRAM inputs   |
+==================================+================+================+==================+
| SRAMs on the nearest leaf net    | -18,318.8      | -180,279.3     | 907              |
+----------------------------------+----------------+----------------+------------------+
| own buffer, two levels up        | -19,832.9      | -169,313.3     | 556              |
+----------------------------------+----------------+----------------+------------------+
| and clusters of 20 within 30 um  | -16,961.6      | -147,195.8     | 340              |
+----------------------------------+----------------+----------------+------------------+

SRAM clocks. The SRAM clock pins are taken off the net before the tree is
built, since the builder would otherwise give them a macro tree of their own.
Hung on the nearest leaf net of the register tree, the tag banks were clocked
60 ps after the flops around them, because their 25 fF clock pins and up to
58 um of wire loaded that leaf, and the flops beside the tag banks are all
behind clock gates. Each SRAM now has its own buffer beside its clock pin, fed
from two levels above the nearest leaf, which clocks it about one buffer ahead
of the flops (281 ps mean at FF against 288 and 314 ps for gated and ungated
flops). That suits the SRAMs' 50 ps hold time, and their output paths, which
have the least setup slack of any SRAM path (the tag bank read into LS5 had
0.9 ps).

Clustering. Leaf clusters of at most 20 sinks within 30 um, in place of the
automatic choice, gave the lowest TNS on both checks. Larger clusters (40
within 80 um) made setup TNS twice as bad. ``-balance_levels`` changed
nothing.

Ring tree. In shift mode the scan clock drives both trees through the clock
muxes, and the ring tree alone was about 400 ps shorter than the core tree.
Every path from the ring node into the core domain then failed hold by up to
318 ps, and so did the ring outputs against the scan clock's mean arrival::

    Startpoint: u_ring_node/control[2]$_SDFFE_PN1P_
    Endpoint: u_ring_node/u_control_sync/stage1_reg[2]$_DFF_P_
                                 -318.5   slack (VIOLATED)

Twenty-six BUFx12f behind the ring clock mux now bring the ring tree to the
core tree's latency::

    cts: mean latency at slow, core 486.0 ps, ring 499.2 ps after 26 delay buffers
    cts: mean latency at fast, core 291.8 ps, ring 302.9 ps after 26 delay buffers

Repair
------

Setup is repaired with the functional case analysis in place. The first run
released ``scan_enable`` for the whole repair, and then spent most of its
effort on the scan enable's paths to 12,000 SE pins, which are timed against
the 820 MHz clock only because the enable was free (-272 ps). Hold is now
repaired with ``scan_enable`` released, so that the shift paths are repaired
with it, and then in shift mode alone with ``flow/shift_hold.tcl``.

+----------------------------------+-----------+-----------+-------------------+
| Point                            | WNS ps    | TNS ps    | Failing endpoints |
+==================================+===========+===========+===================+
| tree built, setup at SS          | -130.2    | -16,961.6 | 526               |
+----------------------------------+-----------+-----------+-------------------+
| after setup repair               | -31.7     | -102.8    | 9                 |
+----------------------------------+-----------+-----------+-------------------+
| after hold repair and setup again| -24.6     | -48.2     | 3                 |
+----------------------------------+-----------+-----------+-------------------+
| hold at FF, functional mode      | +19.7     | 0         | 0                 |
+----------------------------------+-----------+-----------+-------------------+
| hold at FF, shift mode           | +20.1     | 0         | 0                 |
+----------------------------------+-----------+-----------+-------------------+

Timing here uses placement parasitics. The three setup failures end at
``u_load_queue/rob_lq_ready``, from ``rob_lq_alloc`` through an XOR and a
12-gate compare, behind an input budget of half the period. Its capture flop
is clocked 60 ps before the mean arrival that the input budget counts from.

Hold buffers (R12)
------------------

Hold was repaired with a 20 ps margin. A region is the outline of a bank pair
widened by 15 um, from the stage's ``cts_hold_buffers.txt``:

+----------------------+---------+-----------+
| Region               | Buffers | Area um2  |
+======================+=========+===========+
| data bank pair 0     | 601     | 43.8      |
+----------------------+---------+-----------+
| data bank pair 1     | 71      | 5.2       |
+----------------------+---------+-----------+
| data bank pair 2     | 244     | 17.8      |
+----------------------+---------+-----------+
| data bank pair 3     | 704     | 51.3      |
+----------------------+---------+-----------+
| tag banks            | 811     | 59.1      |
+----------------------+---------+-----------+
| elsewhere            | 5,209   | 379.7     |
+----------------------+---------+-----------+
| total                | 7,640   | 557.0     |
+----------------------+---------+-----------+

Shift mode added 79 more, for 51 endpoints. The total is inside the budget of
R12 (4,000 to 10,000 cells, 300 to 700 um2). Most of them serve input ports,
whose minimum input delay of 0 counts from the mean clock arrival:
``sd_data`` into the store-queue entries alone had 2,607 failing endpoints
before repair. The buffers of the west edge ports pack the strip within 10 um
of the edge, between 120 and 180 um up, to nearly 100% of its rows.

After the stage the block has 87,608 cells (12,419 um2 without taps), of which
925 are clock buffers.

Not checked here: routed timing, and setup in shift mode, which has a 10 ns
period.
