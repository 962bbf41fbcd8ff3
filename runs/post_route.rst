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

Why the router worked over the whole die
----------------------------------------

A study on the platform's small ``gcd`` example (431 nets, two threads)
took a routed database, buffered three nets and resized one inverter, and
ran the detailed router again. Read back from disk, the router keeps the
wires of the nets that did not change: its first pass rips up only the
changed and unrouted nets. Each pass still builds a work area for every
tile of the die, whether anything changed there or not, and while any
violation is left the router runs two more such passes before it narrows
to the violations. It also finds a few violations in its own finished
routing once read back (four on ``gcd``, all on M1 beside the clock buffers),
so those passes always run. On this design one such pass took 40 minutes at
eight threads, the pace of a full route. Stepping the router by hand
(``detailed_route -single_step_dr``, ``drt::step_dr``) limits it to one pass,
which left violations on ``gcd``. No setting found keeps the repair's
routing to minutes.

Repair by Vt swap
-----------------

The stage therefore changes cells only by their Vt flavour. The LVT, RVT and
SLVT versions of a cell have the same size and pins and differ only in their
implant layers in the LEF, so every routed wire stays valid and no router
runs. The stage runs three sessions on ``5_2_route.odb``:

+-------------------------------+--------+------------+---------------------------------+
| session                       | corner | mode       | moves                           |
+===============================+========+============+=================================+
| ``flow/post_route.tcl``       | SS     | functional | drivers of loads over 300 ps to |
|                               |        |            | SLVT; cells on failing setup    |
|                               |        |            | paths to SLVT, slowest first    |
+-------------------------------+--------+------------+---------------------------------+
| ``flow/post_route_hold.tcl``  | FF     | functional | cells on paths under 5 ps of    |
|                               |        |            | hold slowed one flavour         |
+-------------------------------+--------+------------+---------------------------------+
| ``flow/post_route_hold.tcl``  | FF     | shift      | the same                        |
+-------------------------------+--------+------------+---------------------------------+

The hold sessions leave alone every cell with less than 60 ps of setup
slack at SS, listed by the first session. OpenROAD's own Vt swap in
``repair_timing`` stopped with signal 11 in the global router's callback
(``GlobalRouter::addDirtyNet``) on a database that was not globally routed
in the session, so the stage swaps the cells itself.

Each session times one corner and reads sign-off's parasitics before the
constraints. The port budgets count from the register nearest the mean
clock arrival, which the constraints pick as they are read: with both
corners loaded, or with the constraints read before the parasitics, they
picked another register, and the ring ports' hold in shift mode came out at
+6.4 ps where sign-off finds -6.3 ps. The sessions also read the clock
gates' Liberty without the condition on their clock arcs
(``flow/clock_gate_liberty.sh``), as sign-off's copy of the Liberty has
it. With the condition, the timer stopped the clock at every gate in shift
mode, where the scan enable is held at 1, and the registers behind the gates
had no clock at all. With both changes the shift session's start matches
sign-off exactly: -6.3 ps on 28 endpoints.

On the fifth route's database (flow a40b01c, four threads):

+-----------------------------------+----------+-----------+-----------+----------+
| point in the stage                | WNS ps   | TNS ps    | endpoints | swaps    |
+===================================+==========+===========+===========+==========+
| start, SS                         | -51.1    | -1,454.9  | 118       |          |
+-----------------------------------+----------+-----------+-----------+----------+
| after the slew repair             | -51.1    | -1,383.2  | 115       | 32       |
+-----------------------------------+----------+-----------+-----------+----------+
| after setup repair (5 rounds)     | +5.0     | 0         | 0         | 193      |
+-----------------------------------+----------+-----------+-----------+----------+
| hold, FF functional               | +3.8     |           | 0         | 0        |
+-----------------------------------+----------+-----------+-----------+----------+
| hold, FF shift, start             | -6.3     | -94.2     | 28        |          |
+-----------------------------------+----------+-----------+-----------+----------+
| hold, FF shift, after             | -0.2     | -0.3      | 2         | 107      |
+-----------------------------------+----------+-----------+-----------+----------+

The SS session swapped 225 cells to SLVT (108 from LVT, 117 from RVT). The
slew repair left 5 of 48 pins over 320 ps (worst 329.0 ps at
``u_load_queue/place12919/A``), whose drivers were already SLVT. The shift
session slowed 107 cells to RVT on the ring ports' paths
(``ring_in_data`` to ``u_ring_node/ring_out_data``), after which every cell
on the two paths left under 0 ps is RVT already.

A full ``signoff`` run on that database after the finish and GDS (flow
a40b01c, ``-j 3``, not recorded) confirmed the session's figures::

    OPEN  slack        35 of 36 items passed
            fail hold/shift/FF: -0.000201 ns (at least 0), ring_in_data[4] to u_ring_node/ring_out_data[4]$_DFF_P_/D; 2 of 23428 endpoints miss
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 5 pins over; worst u_load_queue/place12919/A 0.3289 ns (at most 0.32)
    OPEN  clocks       8 of 13 items passed
    figures: ... power_mw=65.474 period_ns=1.2195 setup_slack_ns=0.005032 hold_slack_ns=-0.000201 ...

Setup passes at SS (+5.0 ps), and LVS, equivalence, DRC, routing, power
and IR pass with the 225 SLVT cells. The five slew pins are the far loads of
one net, ``net12919``: its driver ``place12920`` (``BUFx5``, SLVT after the
repair) stands at x 156 um and its loads at x 50 to 74 um, 100 um of wire
that no flavour of the driver can drive within 320 ps. The clocks misses are
the fifth route's tree (clock slew at TT 80.5 ps, port skew 93.7 ps), which
the post-route stage does not change.

The two shift-mode misses left every cell on their paths at RVT. The hold
session now swaps the clock buffers above such registers to SLVT. On the
same database (flow 250c504) it swapped ``clkbuf_2_2__f_ring_clock`` and
``clkbuf_0_ring_clock``, after which the shift session ended with no
endpoint under 0 ps, and the functional session after it found none either.
A probe with all five ring-tree buffers at SLVT left functional hold at
+3.8 ps, unchanged.

Since effa508 the hold sessions keep 8 ps rather than 5 ps, and slow the
register that launches a path still under the margin by one flavour when
setup leaves it room. Registers with less than 60 ps of setup slack at a
data pin join the list that the hold sessions leave alone. On the tenth
route's routed database this took hold at FF from +1.1 to +5.0 ps with
112 registers moved from LVT to RVT (`eleventh_route
<eleventh_route.rst>`_).
