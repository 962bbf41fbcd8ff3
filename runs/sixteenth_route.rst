Sixteenth route: the miss unit's writeback buffer release and MSHR order
========================================================================

The sixteenth route is ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of 59a217a, cloned into a folder of its own with an empty
``build/`` and the locked limits beside it (15 cores, 48 GiB, Debian 13,
OpenROAD 26Q2, ``signoff`` 1.6d), started at 22:17 on Dec 24. Its RTL is
the fifteenth route's (c70a812, the MSHR order) with the writeback buffer
of 59a217a: the buffer is released after its last beat, the next message
is read into it while the L2 returns the credits, and a message starts
only with every ``l2_wb`` credit back. Its flow is that of 761ad31, as on
the fifteenth route, on release 1.1's outline (die 245.538 x 190.080 um),
pins (``flow/pins.tsv``), macro placement and power grid. The commits
after 59a217a change only the testbench and documents, so the layout is
main's. No functional ECO on the frozen database was made, so no ECO or
metal-change script of one exists to keep.

Stages
------

+-----------------------------------+------------------------+-----------------------+
| Figure                            | This route             | Fifteenth route       |
+===================================+========================+=======================+
| cells after synthesis             | 75,406                 | 75,459                |
+-----------------------------------+------------------------+-----------------------+
| placed WNS / TNS at SS            | -15.9 / -29.7 ps       | -26.3 / -57.2 ps      |
+-----------------------------------+------------------------+-----------------------+
| port buffers moved beside pins    | 1,936, none left       | 1,935, none left      |
+-----------------------------------+------------------------+-----------------------+
| after the tree WNS / TNS, hold    | -25.1 / -44.9 ps,      | -41.6 / -77.0 ps      |
|                                   | -10.4 ps               |                       |
+-----------------------------------+------------------------+-----------------------+
| tree hold buffers                 | 6,149                  | 6,473                 |
+-----------------------------------+------------------------+-----------------------+
| global route WNS / TNS, hold      | 0.0 / 0.0 ps, +4.8 ps  | -13.5 / -39.6 ps,     |
|                                   | (335 hold buffers)     | +9.7 ps               |
+-----------------------------------+------------------------+-----------------------+
| global route overflow, wire       | 0, 1,247,836 um        | 0, 1,243,681 um       |
+-----------------------------------+------------------------+-----------------------+
| detailed route                    | stopped in pass 3      | stopped               |
+-----------------------------------+------------------------+-----------------------+

The figures are each stage's own report at SS, hold at FF. The global
route stage read the constraints again on the router's parasitics before
its repair::

    global_route: before repair
    worst slack max -98.0
    tns max -6878.0
    worst slack min -12.1
    tns min -79.5
    ...
    worst slack max 0.0
    tns max 0.0
    worst slack min 4.8

The tree stage's hold repair stopped at -10.4 ps on
``g_load_pipe[0].u_load_pipe/ls4_seen_translation`` ("Unable to repair
all hold checks within margin"); the global route stage's repair, on the
router's wires, cleared it.

Detailed route
--------------

The detailed route started at 00:56 at twelve threads and converged
slowly. Its first three passes took 45, 71 and 49 minutes (peak 31.4 GB)
and left these violation counts::

    [INFO DRT-0199]   Number of violations = 27402.
    [INFO DRT-0199]   Number of violations = 4069.
    [INFO DRT-0199]   Number of violations = 2801.

The twelfth route, with 84,814 cells against 85,636 here, converged to 0
after eight passes in 2 h 05 min. The route was stopped at 03:41 in its
fourth pass, because the work had to land and the remaining passes, the
post-route repair and both sign-offs could not finish before then. Where
the violations stand (layers, regions, kinds) was not examined. The
bench and a CI check of the same session shared the machine during the
pin access and the first pass.

The layout picture ``sixteenth_route_grt.png`` is drawn from the global
route database (``scripts/layout_picture.py`` at 600 pixels); cells are
coloured by unit and the SRAMs are dark red.

Not known from this route
-------------------------

The detailed route did not converge, and the post-route repair, the own
checks and both sign-offs did not run, so setup and hold on routed
parasitics, the port register skew at FF (62.1 ps against 61.0 ps on the
fourteenth route), IR drop and power of this netlist are not known. The
build folder with its saved global route database is kept outside the
repository so that the next run can continue from that stage.
