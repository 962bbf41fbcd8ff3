Fourth route: grid across the banks, spread placement, reordered chains
=======================================================================

This run rebuilt c8e5dd5 from the floorplan with the causes that the first
pass to the GDS (`third_route <third_route.rst>`_) showed, and judged each
change at placement, after the tree or at global route before any detailed
route. The RTL and synthesis are unchanged. All stages ran at 8 threads.

Power grid
----------

In the third route the macro grid carried its own M8 straps, which ended at
each bank's halo, while the core grid's M9 straps crossed the banks. A data
bank could therefore draw current only through the one M9 strap over it,
from the bump row above the bank row. The sign-off's segment currents show
7.7 mA on each such strap between y 78.8 and 97.4 um (x 58.7, 88.7, 108.7,
138.7 and 158.7 um); at 0.401 ohm a square on a 1.6 um strap that segment
alone drops about 36 mV of the 56.7 mV that sign-off found at data bank 4.
The dense M5 straps over the banks were not where the drop was, but their
stacks to M8 put an M6 pad under every M8 strap every 2 um, which closed M6,
the only horizontal signal layer over the banks.

``flow/pdn.tcl`` now builds the M8 and M9 mesh of the core grid across the
whole core, at 2 um, the deck's widest strap (``MAXWIDTH 2.0``), on the same
10 um pitch and centres, so the feed points under the bumps stay where they
were. The banks keep M5 straps, at 4 um, which meet that M8. Every stack from
M5 to M8 is three cuts tall (``-max_rows 3``), so its M6 pad is 0.21 um tall
instead of 1.6 um. The core M5 straps went from 5.4 to 10.8 um, which halves
the V2 to V4 stacks at the rails. The rows are now cut at the banks before
the grid is built: before, the M1 and M2 rails ran across every bank over
its M1 and M2 obstructions, because the rows were cut only when the taps were
placed.

A static drop estimate on the placed design, with sign-off's sheet
resistances, the same feed points, the cells' default power at SS and each
macro set to the specification's power (3 mW a data bank, 4 mW a tag bank):

+-------------------------------------------+-------------+-------------+
| placed design                             | VDD         | VSS         |
+===========================================+=============+=============+
| c8e5dd5 as placed for the third tree, old | 5.14%       | 3.49%       |
| grid                                      |             |             |
+-------------------------------------------+-------------+-------------+
| this run, new grid                        | 0.95%       | 0.75%       |
+-------------------------------------------+-------------+-------------+

Both runs drew 41.5 mW. Scaled linearly to the 65.5 mW that sign-off's
activity gave the third route, the old grid's 5.14% becomes 8.1%, which is
what sign-off measured there. The estimate came from a scratch script that
is not in the repository; it is not the sign-off check and serves only to
judge the grid before routing.

Placement
---------

The cells fill about 35% of the area that the macros leave free at
placement, and the third route's tree, hold and repair buffers took that to
about 40%. ``PLACE_DENSITY`` went from 0.62 to 0.48, and placement is
routability-driven as well as timing-driven (``GPL_ROUTABILITY_DRIVEN``).
The routability passes ended at a weighted congestion of 1.039, short of
their own target (``GPL-0089``), after eight rounds. The logic now covers
the whole free area, including the space east of the tag banks.

+-------------------------------------------+-----------------+------------------+
| placed design                             | c8e5dd5 (0.62)  | this run (0.48)  |
+===========================================+=================+==================+
| setup WNS / TNS after global placement    | -175.6 / -14,088| -160.0 / -28,514 |
+-------------------------------------------+-----------------+------------------+
| setup WNS / TNS after detailed placement  | -4.5 / -8.1     | -30.7 / -31.4    |
+-------------------------------------------+-----------------+------------------+
| trial global route, overflow              | not run         | 0, after 16      |
|                                           |                 | extra rounds     |
+-------------------------------------------+-----------------+------------------+

Times are in ps, at SS with ideal clocks and placement parasitics. The trial
global route routes every net but the clocks, without repair; its worst path
(-415.5 ps) runs from ``rd_out[71]`` of data bank 0 across banks 1 and 2 to
a gate in the channel between banks 2 and 3, 72.7 fF of wire that the later
repair buffers.

Clock tree
----------

Three tree runs started from the same placed database:

+---------------------------------------------+-----------+-----------+-----------+
| tree run                                    | stock     | reordered | reordered,|
|                                             | order     | chains    | root fixed|
+=============================================+===========+===========+===========+
| mean core latency at SS / FF, ps            | 640 / 379 | 640 / 379 | 483 / 292 |
+---------------------------------------------+-----------+-----------+-----------+
| ring tree delay buffers                     | 36        | 36        | 26        |
+---------------------------------------------+-----------+-----------+-----------+
| hold buffers after the tree, functional     | 12,741    | 8,123     | 7,385     |
+---------------------------------------------+-----------+-----------+-----------+
| hold buffers in shift mode                  | 1,327     | 833       | 129       |
+---------------------------------------------+-----------+-----------+-----------+
| setup WNS / TNS at SS after repair, ps      | -45.6 /   | -45.6 /   | -26.9 /   |
|                                             | -586.7    | -533.7    | -93.8     |
+---------------------------------------------+-----------+-----------+-----------+
| hold WNS at FF after the stage, functional  | -78.3 /   | -59.4 /   | +8.1 /    |
| / shift, ps                                 | +10.0     | +10.0     | +10.0     |
+---------------------------------------------+-----------+-----------+-----------+

In the first two runs the functional hold repair stopped short
(``RSZ-0064``, unable to repair all hold checks within margin, at -78.5 and
-59.4 ps), so their buffer counts are lower bounds. The second run reorders
the scan chains by leaf clock net once the tree is
built (``flow/scan_reorder.tcl``, `scan_reorder <scan_reorder.rst>`_): 3,076
of the 10,849 scan hops launched and captured on one leaf net before, and
9,533 after. It cut the hold buffers by a third.

The tree was 194 ps longer than the third clock tree (446 ps at SS). Its
clock path showed why::

    23.2   23.2 ^ clk (in)
    29.5   52.7 ^ u_core_clock_mux/wire15688/Y (BUFx6f_ASAP7_75t_L)
    27.7   80.3 ^ u_core_clock_mux/wire15736/Y (BUFx6f_ASAP7_75t_L)
    26.5  106.8 ^ u_core_clock_mux/wire15687/Y (BUFx6f_ASAP7_75t_L)
    36.9  143.8 ^ u_core_clock_mux/wire15735/Y (BUFx4f_ASAP7_75t_L)
    30.7  174.5 ^ u_core_clock_mux/_4_/Y (AO21x2_ASAP7_75t_L)

With the logic spread over the core, the tree builder moved the core clock
mux away from the clock port, and its own root-wire repair
(``-repair_clock_nets``) buffered the wire from the port to that spot; the
four buffers sat up to 30 um away, at (47, 28) um. ``flow/cts.tcl`` then put the mux back beside the port, as it does
since the third clock tree, and the four buffers stayed where they were: a
detour of 145 ps. The third run repairs the root wires only after the move.
That also shortened the ring tree, which is delayed to the core tree's mean
latency, and took most of the shift-mode hold misses, which lie between the
two trees, with it.

Skew
~~~~

``make clock-skew`` on the tree database of the third run, placement
parasitics:

+-------------------------------+------------------+------------------+
| core clock arrivals           | SS               | FF               |
+===============================+==================+==================+
| 10,819 registers              | 468.8 to 634.7,  | 281.0 to 392.1,  |
|                               | spread 165.9     | spread 111.1     |
+-------------------------------+------------------+------------------+
| 10 SRAMs                      | 486.5 to 536.6   | 295.3 to 324.9   |
+-------------------------------+------------------+------------------+
| capture minus launch on the   | -147.2 to 140.2  | -106.9 to 94.7   |
| worst setup path of each      |                  |                  |
| endpoint                      |                  |                  |
+-------------------------------+------------------+------------------+

The spread misses the specification's 122 ps. The free-running registers
(1,555) arrive later than the 9,264 behind clock gates, 551.5 against
514.7 ps on average at SS, because the tree builder gives each gate's clock
pin an early arrival to make up for the gate and its subtree and
overshoots. The last 30 registers, at 633 ps (``ls5_keep_bytes`` of load
pipe 0 and the core reset synchronizer), hang on one leaf behind two more
buffers than the rest; without them the spread would be about 110 ps. No
change to the tree was tried for this in this run.

Global route
------------

Two global routes of the tree database of the third tree run ran side by side, both with
every repair (``GRT_REPAIR = 1``) and no overflow allowed. The second kept
half of M2's tracks and 60% of M3's from the global router, so that the
detailed router has room for pin access there, where the third route had
half of its violations. Each took about 22 minutes.

+------------------------------------------+---------------------+---------------------+
|                                          | platform layers     | M2 0.5, M3 0.4      |
+==========================================+=====================+=====================+
| extra rounds to no overflow              | 9                   | 11                  |
+------------------------------------------+---------------------+---------------------+
| demand on M2 / M3 / M4 / M5 / M6 / M7    | 399 / 492 / 328 /   | 295 / 435 / 391 /   |
| (thousands of track units)               | 171 / 374 / 23      | 245 / 416 / 34      |
+------------------------------------------+---------------------+---------------------+
| setup WNS / TNS before repair, ps        | -106.9 / -21,484    | -149.5 / -23,147    |
+------------------------------------------+---------------------+---------------------+
| hold WNS before repair, ps               | -17.2               | -31.0               |
+------------------------------------------+---------------------+---------------------+
| repair_design (slew misses, buffers)     | 33, 38              | 50, 33              |
+------------------------------------------+---------------------+---------------------+
| hold buffers (endpoints)                 | 296 (280)           | 225 (228)           |
+------------------------------------------+---------------------+---------------------+
| setup WNS / TNS after repair and the     | -9.6 / -32.9        | -8.7 / -19.3        |
| last incremental route, ps               |                     |                     |
+------------------------------------------+---------------------+---------------------+
| hold WNS at FF, functional, ps           | +9.9                | +6.7                |
+------------------------------------------+---------------------+---------------------+

Both are within 1% of the period. In the third route the same stage began at
-672.5 ps with 37 overflow and took 2 hours 52 minutes, and its last
incremental route undid most of the repair (-359.6 ps); here the last
incremental route kept the result. The worst path is no longer a bank
control net but ``u_load_queue/event_order_clear``, a load queue flag
through the ordering search. The second route goes on to the detailed
router: its M2 demand is 26% lower for 2% more wire. A global route of the
first tree (the stock scan order and the detour at the clock root) ended at
-32.9 ps and hold -9.4 ps and was not routed further.

Detailed route
--------------

The committed flow runs the detailed router to convergence. Its first pass
on the second global route took 44 minutes at 8 threads (29.4 GB at its
peak) and left 26,087 violations, half the third route's 53,073 after the
same pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    373      0    305      0     31      0     32      0
    EOL                  0   1383      0    212      0    169      0     35      0      9      0      2
    Metal Spacing      431    545      0    989      0    695      0    174      0    305      0     19
    Recheck             23   3697      0   2217      0    832      0    279      0     46      0      2
    Short                0   1685     59    330     22    561     49    144      1    120      6      7
    eolKeepOut           0   8451      0    782      0    832      0    150      0     50      0     33

M2 end-of-line keep-outs fell from 13,164 to 8,451 and M2 shorts from 4,755
to 1,685, but M2 still holds more than half. Wire: 1,045,459 um (M2 161,144,
M3 262,124, M4 231,739, M5 132,943, M6 237,273, M7 20,233), 1,070,396 vias.

By where the router's report puts them (``5_route_drc.rpt`` holds 25,789
of the 26,087), counted the same way as for the third route's 41,437 boxes
of the same pass:

+--------------------------------------+---------------+---------------+
| region                               | third route   | this run      |
+======================================+===============+===============+
| west pin edge (x under 15 um)        | 3,767         | 1,899         |
+--------------------------------------+---------------+---------------+
| over the data banks                  | 3,149         | 460           |
+--------------------------------------+---------------+---------------+
| data bank channels                   | 3,826         | 2,513         |
+--------------------------------------+---------------+---------------+
| beside the tag banks                 | 883           | 805           |
+--------------------------------------+---------------+---------------+
| elsewhere in the logic               | 29,812        | 20,112        |
+--------------------------------------+---------------+---------------+

The band over the banks is nearly clean now. In the logic between the data
banks and the tag banks (x 20 to 160 um, y 90 to 136 um), 1,761 of the 8,403
boxes lie within 0.6 um of a core M5 strap pair, 21% against an even share
of 11% at the new 10.8 um pitch; in the third route it was 39% against 22%
at 5.4 um. The stacks still draw about twice their share, at half as many
stacks.

The second pass was slower than the first: after 25 minutes it had covered
40% of the die, at 19,468 violations. At that rate the router would not have
converged, and the stages after it run, inside this session, so the run was
stopped and repeated with the pass limit (``DETAILED_ROUTE_END_ITERATION =
0``), which gives the same first pass at a fixed thread count. Its database
went on to fill, the GDS and sign-off, to judge the grid, the clock tree and
the timing on a routed layout; its routing, DRC and LVS misses come from the
unfinished route.

Finish and sign-off
-------------------

Fill, the final database and the GDS took 8 minutes. The flow's own report
on its extraction, functional mode: setup WNS -52.5 ps and TNS -4,931.7 ps
at SS, hold +1.7 ps at FF, 75 pins over the slew limit (worst 399.8 ps at
the enable of a load queue clock gate), total power 40.6 mW at SS with
default activity. The worst path is the store address broadcast into the
load queue's ordering search (``u_store_pipe/bcast_ppn[21]`` to
``u_load_queue/rob_violation_lq_index[2]``), through two repair buffers
with fanouts of 18 and 12. The global route had put it at -8.7 ps; the
unfinished detailed route lengthens such nets.

The flow's own drop estimate, which reads M8 and M9 with the extraction
rules' resistance and feeds each bump's whole pad, gives 2.93% on VDD at
0.63 V. Its worst cells sit on the rail just under the tag banks (y 139.05
um), where pdngen removed the rail's stacks to the M5 straps along the
banks' width (``PDN-0195``, seven places from x 89 to 154 um), so that rail
is fed only from its ends. That was so in the third route too.

``signoff`` ran with ``--only`` on every check but routing, drc, lvs, bench,
coverage, mutants and gatesim, which the unfinished route or the unchanged
RTL decide (55 minutes in all would not have fitted in the session). It took 27
minutes and ended SIGNOFF FAIL:

+-------------------+-----------------------------------------------------------+
| check             | result                                                    |
+===================+===========================================================+
| size, structure,  | pass                                                      |
| placement, grid,  |                                                           |
| crossings,        |                                                           |
| design, macros,   |                                                           |
| parasitics,       |                                                           |
| corners           |                                                           |
+-------------------+-----------------------------------------------------------+
| slack             | setup -52.5 ps at SS, 178 of 23,430 endpoints, 2.689 ns   |
|                   | in all; one output -9.8 ps (``l2_wb_data[99]``); hold at  |
|                   | FF -2.9 ps functional (one endpoint, ``scan_in[9]``),     |
|                   | -7.1 ps shift (30 endpoints, ``ring_in_data`` to          |
|                   | ``ring_out_data``)                                        |
+-------------------+-----------------------------------------------------------+
| electrical        | 74 pins over the 320 ps slew limit at SS (worst 399.8 ps),|
|                   | 7 at TT; no capacitance miss                              |
+-------------------+-----------------------------------------------------------+
| equiv, rtl        | fail: 20 registers' next states differ (see below)        |
+-------------------+-----------------------------------------------------------+
| ir                | error: the workload that gives the activity fails on the  |
|                   | final netlist, for the same reason                        |
+-------------------+-----------------------------------------------------------+
| clocks            | clock slew at TT 79.7 ps against 60 ps, 19 of 10,872 pins |
|                   | (the third route: 140.4 ps, 105 pins); port skew at SS    |
|                   | 87.9 ps against 61.0 ps at 6 of 6,128 port registers, the |
|                   | core reset synchronizer on the late leaf described under  |
|                   | Skew                                                      |
+-------------------+-----------------------------------------------------------+
| sdc, constrained, | pass                                                      |
| exceptions        |                                                           |
+-------------------+-----------------------------------------------------------+
| power             | error, for the same reason as ir                          |
+-------------------+-----------------------------------------------------------+
| goals             | die area 46,672 um2 passes; the bench figures were not    |
|                   | measured in this partial run                              |
+-------------------+-----------------------------------------------------------+

The slack is the sign-off's own flat timing with its extraction; the flow's
-52.5 ps agrees with it. Against the third route (-705.5 ps, 814 endpoints,
690 slew pins) this is a different design state, but most of what remains
is the unfinished detailed route and the missing post-route repair.

Equivalence
~~~~~~~~~~~

``signoff equiv`` found 20 registers of load pipe 1 (``ls5_keep_bytes``
and ``ls5_sign_select``) whose next states differ from the synthesized
netlist. The same check passes on the placed database and fails on the tree
database, so the fault came in with the tree stage. Tracing the cone of
``ls5_keep_bytes[0]`` on both showed the cause: the repair buffer
``load_slew15553``, which drives logic of load pipe 1 and the scan path to
a ``scan_out`` port, had its input moved from the QN of ``ls4_size[0]`` to
that of ``ls4_size[1]``. ``flow/scan_reorder.tcl`` reconnected the pin
that leads from a chain's last flop to ``scan_out`` onto the new last flop,
and on that chain the pin was the repair buffer's input.

The reorder now keeps each chain's stitched last flop at its end and stops
if a chain's end would move. A tree rebuilt from the same placed database
with the fix passes ``signoff equiv`` (6 of 6) and the chain check, with
9,526 hops within one leaf net. The routed database of this run keeps the
fault, so its equivalence, RTL and drop checks stand as failed; the next
route starts from the fixed tree.

Own checks
----------

On the routed database and netlist of this run, ``make own-checks`` passes
(floorplan, SLVT share 0% of 84,535 cells, the routing-layer settings and
block pins, the 16 scan chains), and ``make scan-shift`` passes: every chain
shifts its stitched length. The shift simulation does not read the
functional cone that the reorder fault changed.

Tree and global route with the fixed reorder
--------------------------------------------

With the reorder fixed (487a619), the tree and global route ran again from
the same placed database, with the committed flow. They are the starting
point of the next detailed route, which did not fit in this session.

+---------------------------------------------+----------------------------+
| stage                                       | figures                    |
+=============================================+============================+
| tree: mean core latency at SS / FF          | 483.3 / 291.8 ps           |
+---------------------------------------------+----------------------------+
| tree: hold buffers, functional / shift      | 7,388 / 122                |
+---------------------------------------------+----------------------------+
| tree: setup at SS, hold at FF               | -26.9 ps (TNS -93.8 ps),   |
|                                             | +8.1 ps and +10.0 ps       |
+---------------------------------------------+----------------------------+
| ``signoff equiv`` on the tree database      | pass, 6 of 6               |
+---------------------------------------------+----------------------------+
| global route: overflow                      | 0, after 11 extra rounds   |
+---------------------------------------------+----------------------------+
| global route: setup before repair           | -184.9 ps, TNS -32,871 ps  |
+---------------------------------------------+----------------------------+
| global route: repairs                       | 48 slew misses, 286 hold   |
|                                             | buffers                    |
+---------------------------------------------+----------------------------+
| global route: setup and hold after repair   | -16.0 ps (TNS -71.0 ps),   |
|                                             | hold +5.8 ps               |
+---------------------------------------------+----------------------------+

Hold repair now needs 7,796 buffers in all, within the budget of review
R12.
