Fifth route: the fixed tree routed to convergence
=================================================

This run routed the database of the fourth route's fixed flow (487a619: the
same placement, the tree rebuilt with the corrected scan reorder, global
route without overflow at -16.0 ps, `fourth_route <fourth_route.rst>`_) with
the detailed router run to convergence, then took it through the new
post-route repair stage (02b2d60, `post_route <post_route.rst>`_). That
stage's detailed route did not finish in the session, so the finish and the
GDS were made from the converged route as routed (f0db21a,
``FINISH_INPUT = 5_2_route``). The detailed route ran at 8 threads on jemalloc, the
post-route stage at 8 threads.

Detailed route
--------------

+------+-------------+------------+
| pass | violations  | minutes    |
+======+=============+============+
| 0    | 26,546      | 38.5       |
+------+-------------+------------+
| 1    | 3,928       | 61.0       |
+------+-------------+------------+
| 2    | 2,556       | 42.6       |
+------+-------------+------------+
| 3    | 71          | 18.8       |
+------+-------------+------------+
| 4    | 14          | 5.4        |
+------+-------------+------------+
| 5    | 14          | 1.3        |
+------+-------------+------------+
| 6    | 0           | 7.2        |
+------+-------------+------------+

The router converged after seven passes in 2 h 55 min, with a peak of
30.1 GB, 1,046,620 um of wire and 1,056,563 vias. Pass 0 led with M2
end-of-line keep-outs (8,739) as in the fourth route; the third pass, the
first with the router's wider repair windows, cleared nearly all that was
left. The fourth route's run was stopped in pass 1, which is the slowest.

Post-route repair
-----------------

Sign-off's parasitics of the routed database, before any repair, at SS
for setup and FF for hold:

+------------------------------------------+----------+-----------+-----------+--------+
| point in the stage                       | WNS ps   | TNS ps    | endpoints | hold   |
+==========================================+==========+===========+===========+========+
| routed, functional mode                  | -74.0    | -4,214.4  | 246       | +3.8   |
+------------------------------------------+----------+-----------+-----------+--------+
| after setup repair                       | -63.2    | -1,078.9  | 47        | +2.3   |
+------------------------------------------+----------+-----------+-----------+--------+
| after hold repair, changed nets          | -62.6    | -1,022.1  | 45        | +10.0  |
| estimated                                |          |           |           |        |
+------------------------------------------+----------+-----------+-----------+--------+
| routed, shift mode, hold                 |          |           |           | +1.7   |
+------------------------------------------+----------+-----------+-----------+--------+

The functional session buffered 28 clock nets for clock-pin slew, 22 nets
in repair_design and 20 more for slow loads on sign-off's wires, resized
277 cells (52 up, 224 to LVT), swapped pins on 101 and added 84 hold
buffers: 188 cells added and 257 resized, 1,060 nets routed again. The
shift session added 55 cells to reach its 10 ps hold margin, of which the
repair reported 15 as hold buffers.

The core registers on port paths more than 64 ps (sign-off's 61 ps with the
late derate) after their mean arrival at SS went from 6 to 21 with the
clock slew buffers; the stage lists them and changes nothing for them.

The worst path after the repair starts at the input ``rob_flush_lq_index[2]``
and ends at ``u_load_queue/event_order_clear``. The port drives 23.9 fF to
its input buffer ``input1022``, which the placer put away from the pin (78.8
ps on that wire alone at SS), and the path ends on an ``OA21x2`` that drives
22.1 fF at 111 ps of slew.

The stage's detailed route did not stay incremental. Its pin access took 2.5
minutes, and its first pass then visited the whole design at the pace of a
full route: 36 minutes to 90%, 4,236 violations by 80% and a peak of
30.6 GB, against 38.5 minutes and 26,546 violations for the full route's
first pass. At that pace it would have needed most of the full route's
three hours again, so it was stopped at 10:35, about 45 minutes in. The
functional session had resized 257 cells and added 188, and the shift
session added 55, about 500 cells spread over the die with 1,170 nets
whose wires were taken off. Why the router's first pass then worked over
the whole design, and not only around those nets, was not analysed. Until
it is, a post-route repair on this design has to touch far fewer cells, or
the repair has to move before the detailed route, on better estimates.

Sign-off
--------

The finish filled the converged route as routed (f0db21a, ``FINISH_INPUT =
5_2_route``), and a full ``signoff`` run with ``--record`` judged it and
renewed ``signoff.csv``. The own checks (floorplan, SLVT share, routing-layer
settings and pins, scan chains) pass on it, and the scan shift simulation
shifts every chain its stitched length.

+-------------------+----------------------------------------------------------+
| check             | result                                                   |
+===================+==========================================================+
| routing           | pass: no violation, short or open, nothing above M7      |
+-------------------+----------------------------------------------------------+
| drc               | pass: 0 violations on the deck's 258 rules (100 of 500   |
|                   | windows); 29,224 markers in 17 rules that stock blocks   |
|                   | break too, not judged                                    |
+-------------------+----------------------------------------------------------+
| lvs               | pass: no short, no open, every port labelled             |
+-------------------+----------------------------------------------------------+
| equiv, rtl        | pass: 10,872 registers and 734 outputs proved equal      |
+-------------------+----------------------------------------------------------+
| ir                | pass: VDD 2.91% (20.4 mV at ``clkbuf_leaf_16_core_clk``, |
|                   | x 104.2, y 139.05 um), VSS 1.26%                         |
+-------------------+----------------------------------------------------------+
| power             | pass: 65.47 mW on the workload at TT, 55.6 mW of it in   |
|                   | the SRAMs                                                |
+-------------------+----------------------------------------------------------+
| slack             | open: setup -51.1 ps at SS, 115 endpoints, 1.433 ns in   |
|                   | all; outputs -9.0 ps; hold in shift mode -6.3 ps at FF   |
|                   | on 28 ring ports                                         |
+-------------------+----------------------------------------------------------+
| electrical        | open: 43 pins over 320 ps at SS, 5 at TT                 |
+-------------------+----------------------------------------------------------+
| clocks            | open: clock slew 80.5 ps at TT on 14 pins; port skew     |
|                   | 93.7 ps at SS at the core reset synchronizer             |
+-------------------+----------------------------------------------------------+

Every other check passes: size, placement, structure, grid, design,
crossings, bench, coverage, gatesim, mutants, corners, parasitics, macros,
sdc, constrained, exceptions and goals. The verdict was SIGNOFF FAIL only
because the pending rows of the checks that now pass were still listed;
they are removed, which leaves slack, electrical and clocks open.

The drop's worst point is the rail at y 139.05 um under the tag banks,
where the grid generator removed the rail's stacks to M5 along x 89 to 154
um (PDN-0195), as in the fourth route. It passes by 0.09 points.

``runs/fifth_route_final.png`` is this database (cells coloured by unit,
SRAMs in dark red; no violation is left to draw).

At 850 MHz (review R22)
-----------------------

``make eco-timing`` timed this database with sign-off's parasitics, one
corner a session:

+-------------------------------+----------+-------------+-----------+-----------+
| constraints, corner           | WNS ps   | TNS ps      | endpoints | instances |
+===============================+==========+=============+===========+===========+
| 850 MHz functional, SS setup  | -86.2    | -14,591.7   | 617       | 3,098     |
+-------------------------------+----------+-------------+-----------+-----------+
| 850 MHz functional, FF hold   | met      |             | 0         |           |
+-------------------------------+----------+-------------+-----------+-----------+
| 850 MHz shift, FF hold        | met      |             | 0         |           |
+-------------------------------+----------+-------------+-----------+-----------+
| 820 MHz functional, SS setup  | -52.2    | -1,524.4    | 122       | 996       |
+-------------------------------+----------+-------------+-----------+-----------+

The 820 MHz row is within 1.1 ps of ``signoff`` slack (-51.1 ps, 115
endpoints). The shift-mode hold that ``signoff`` finds at FF (-6.3 ps on
28 ring ports) does not show in this report, which reads the same
constraints and parasitics; the difference was not analysed. The 3,098
instances on the failing paths at 850 MHz compare with about 3,400 that
the ECO's 4% allows.
