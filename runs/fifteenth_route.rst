Fifteenth route: the miss unit's MSHR order, stopped in detailed routing
========================================================================

The fifteenth route is ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of c70a812, cloned into a folder of its own with an empty
``build/`` and the locked limits beside it (15 cores, 48 GiB, Debian 13,
OpenROAD 26Q2, ``signoff`` 1.6d), started at 16:28 on Dec 24. Its RTL adds
the MSHR order of c70a812 to the fourteenth route's: a freed MSHR goes to
the drain's ownership request once it has waited 16 cycles, and otherwise
to the oldest waiting load or an older one. Its flow is that of 761ad31:
the global route stage reads the constraints again on the router's wires,
and placement moves port buffers beside a macro's halo
(`fourteenth_route <fourteenth_route.rst>`_).

The route was stopped during its detailed routing, which had started at
20:24, because the work had to land before the route could finish; it
gives no sign-off figure. Its stages ran slower than
the fourteenth route's (global placement 50 min, the tree stage 1 h 53 min,
the global route 51 min), since the bench and mutant runs of the same
session shared the machine.

Stages
------

+-----------------------------------+------------------------+-----------------------+
| Figure                            | This route             | Fourteenth route      |
+===================================+========================+=======================+
| cells after synthesis             | 75,459                 | 74,942                |
+-----------------------------------+------------------------+-----------------------+
| placed WNS / TNS at SS            | -26.3 / -57.2 ps       | -44.7 / -91.6 ps      |
+-----------------------------------+------------------------+-----------------------+
| port buffers moved beside pins    | 1,935, none left       | 1,904, 32 left        |
+-----------------------------------+------------------------+-----------------------+
| after the tree WNS / TNS          | -41.6 / -77.0 ps       | -64.8 / -548.2 ps     |
+-----------------------------------+------------------------+-----------------------+
| tree hold buffers                 | 6,473                  |                       |
+-----------------------------------+------------------------+-----------------------+
| global route WNS / TNS, hold      | -13.5 / -39.6 ps,      | -100.2 / -3,450.4 ps, |
|                                   | +9.7 ps (550 hold      | +8.7 ps (15 hold      |
|                                   | buffers)               | buffers)              |
+-----------------------------------+------------------------+-----------------------+
| global route overflow             | 0                      | 0                     |
+-----------------------------------+------------------------+-----------------------+
| detailed route                    | stopped                | 0 violations          |
+-----------------------------------+------------------------+-----------------------+

The figures are each stage's own report at SS, hold at FF. The global
route stage read the constraints again on the router's parasitics before
its repair::

    global_route: before repair
    worst slack max -104.5
    tns max -9363.3
    worst slack min -17.1
    tns min -404.7
    ...
    worst slack max -13.5
    tns max -39.6
    worst slack min 9.7

Its worst setup path is the port path ``rob_lq_retire[1]`` to
``u_load_queue/rob_violation_lq_index[4]``. The new reservation logic of
the miss unit is not on it. During the tree stage's last setup repair
the worst endpoint was ``u_load_queue/g_entry[22].state[1]``, which
``miss_wait`` reaches through the load pipe's outcome; that repair ended
at -41.6 ps. The global route shows 0 overflow on every layer, 1,243,681
um of global wire and 87,111 nets.

Not known from this route
-------------------------

The detailed route, the post-route repair and both sign-offs did not run,
so it is not known whether the writeback data's clock branch still puts
its registers more than 61.0 ps after the mean at FF, as on the
fourteenth route. A trial of the tree stage on a placement of the
fourteenth route's RTL split every net one level above the leaves whose
leaf buffers spread over more than 60 um (140 buffers added). At the
placement estimate it did not bring the writeback data earlier (302.0 ps
against 295.6 ps at FF, mean 295.5 and 292.5 ps), so it was not taken;
the routed lateness of that branch is not seen by the estimate.
