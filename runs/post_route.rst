Post-route repair: first trials on the fourth route's database
==============================================================

The post-route repair stage runs between the detailed route and the
finish, in two sessions. ``flow/post_route.tcl`` reads sign-off's parasitics
of ``5_2_route.odb`` (SS and FF, extracted by ``signoff run --only
parasitics`` with ``stage = "5_2_route"``) under the functional constraints,
repairs clock-pin slew, slew and capacitance, setup at SS and hold at FF,
legalizes only the new and resized cells and routes the changed nets
globally. ``flow/post_route_shift.tcl`` then repairs hold at FF under the
shift constraints, which can't share a timing session with the functional
ones (the sign-off helper refuses a second input delay with a reference
pin), and runs the detailed router on every changed net. These trials ran
the stage on the fourth route's one-pass database (flow 02191b8,
`fourth_route <fourth_route.rst>`_) with ``POST_ROUTE_STOP_AFTER =
global_route``, at 4 threads, so no trial reached the detailed router. They
judge the repairs, not the routing.

Clock-pin slew
--------------

Every clock pin over 55 ps at SS lies in the load queue. Each entry's
registers sit behind its own clock gate, and the placer spreads them by up
to 55 um (``g_entry[6].page[1]``, ``[3]`` and ``[4]`` at x 44 to 48 um,
``g_entry[6].translated`` at x 96 um). The gated branch ends in a wire
buffer of the tree's repair, which drives those registers on one long net:
90.2 ps at SS and 79.7 ps at TT on ``g_entry[6].page[1]``. The stage puts a
clock buffer at the centre of each net's slow sinks.

+------------------------------------------+------------------+-----------------+
| measure, SS with sign-off's parasitics   | before           | after           |
+==========================================+==================+=================+
| clock nets with sinks over 55 ps         | 34               | 1 (estimated    |
|                                          |                  | wires)          |
+------------------------------------------+------------------+-----------------+
| core registers on port paths more than   | 6                | 13              |
| 64 ps after their mean (late derate)     |                  |                 |
+------------------------------------------+------------------+-----------------+

The new buffers put their registers about 15 ps later, and some of those
registers capture DTLB responses, so they count against the port skew
limit. The 64 ps with the late derate is sign-off's 61 ps; before the
repair the count matches sign-off's six exactly. The stage only lists the
late registers. Swapping the clock buffers above them to ``BUFx16f``, tried
in one trial, moved the core reset synchronizer from 600.2 to 586.8 ps
against a mean of 508.1 ps, and made neighbouring leaves later through the
larger input pins, so it was taken out. The late leaf at the die's
south-west corner needs a change in the tree itself.

Setup, hold and slew
--------------------

+-------------------------------+----------+-----------+-----------+--------+
| point in the stage            | WNS ps   | TNS ps    | endpoints | hold   |
+===============================+==========+===========+===========+========+
| start                         | -52.5    | -4,931.7  | 354       | +1.7   |
+-------------------------------+----------+-----------+-----------+--------+
| after the clock slew repair   | -52.5    | -4,926.5  | 353       | -1.6   |
+-------------------------------+----------+-----------+-----------+--------+
| after repair_design           | -52.5    | -4,779.0  | 350       | -1.6   |
+-------------------------------+----------+-----------+-----------+--------+
| after setup repair            | -56.3    | -756.8    | 38        | -1.6   |
+-------------------------------+----------+-----------+-----------+--------+
| after hold repair and setup   | -55.1    | -695.9    | 36        | +10.0  |
+-------------------------------+----------+-----------+-----------+--------+

Setup is at SS and hold at FF, in functional mode with the scan enable
released for hold. repair_design buffered 18 nets over the 320 ps slew limit
(22 buffers, 4 resized cells). Setup repair resized 275 cells (60 up, 215
to LVT) and swapped pins on 101; hold repair added 134 buffers. In all the
functional session added 232 cells and resized 264, and 1,126 nets went
back to the global router.

repair_design judges each net on its placement estimate, which falls short
of the routed wires. On sign-off's parasitics it left eleven input pins of
load pipe 1 at 321 to 325 ps, over the Liberty limit of 320 ps, and a second
repair_design with a 10% slew margin added 36 buffers on 28 other nets,
fixed none of those pins and broke hold on two endpoints (-9.5 ps). The
stage therefore finds every input pin over 300 ps at SS on sign-off's
parasitics itself and gives each such net a ``BUFx4f`` at the centre of its
slow loads: 15 nets after repair_design and one more after the setup and
hold repairs, after which no pin is over the limit.

The shift session found two hold endpoints at -1.9 ps (-3.2 ps in all)
and added 35 buffers, after which hold in shift mode is +10.0 ps.

``insert_buffer`` without ``-buffer_name`` stopped OpenROAD with signal 11
in ``dbBlock::makeNewInstName``, so the stage names every buffer that it
inserts.

With rebuffering among the setup moves (``buffer``), the repair added 12
buffers and ended at -56.1 ps, -947.5 ps in all and 43 endpoints, worse
than without it, so the stage leaves rebuffering out.

The worst path after the stage's global route, with its changed nets
estimated from placement, runs from ``u_cache/u_data_ctrl/ls5_select_q[9]``
to ``g_load_pipe[1].u_load_pipe/ldres_data[17]`` at -78.7 ps. Its launch
clock arrives at 555.7 ps and its capture clock at 425.0 ps, 130 ps of skew
against it, which is the free-running registers arriving after the gated
ones. On the data side an ``AOI22x1`` drives 24.9 fF of wire at 320.9 ps of
slew. Both causes are in the tree and in the placement of the bank
control logic, not in what a post-route repair can change.

On the fifth route the whole stage ran, and its detailed route did not
stay incremental: its first pass worked over the whole design at the pace
of a full route and was stopped (`fifth_route <fifth_route.rst>`_).
