ECO rounds
==========

The 850 MHz database is made from the signed-off 820 MHz database by ECO
rounds, each a script in ``eco/`` that runs on the routed database of the round
before. You run round 1 on the frozen database with the sign-off parasitics of
that database, and a later round on the one before it::

    make -f eco/eco.mk eco-round
    make -f eco/eco.mk eco-round ECO_ROUND=round_2 ECO_INPUT_DB=build/eco/round_1/6_final.odb \
      ECO_SPEF_DIR=build/signoff/lsu_850/parasitics

A round changes cells by Vt flavour alone. The flavours of a cell share its
size and pins, so every cell stays where it is, every routed wire stays valid,
and the round needs neither legalization nor the router. It times one corner
and one mode a session, as sign-off does: ``eco/round_1.tcl`` swaps the cells
on each path that misses setup at 850 MHz at SS to SLVT, slowest first, for
up to 40 rounds on the worst path into each endpoint, then up to 60 more on
the ten worst paths into each endpoint still under the margin. A path that
still misses then gets its capturing register swapped to SLVT, and after
that its launching register, since at SS an LVT scan flop's setup time is
about 4 ps longer and its clock-to-output 10 to 14 ps longer than an SLVT
one's. The round then lists each endpoint left
under the margin with the number of logic cells on its path that are not
yet SLVT. The flow's post-route hold session (``flow/post_route_hold.tcl``) then slows
the cells on short paths by one flavour at FF, SS and TT in both modes and
at FF in functional mode again, leaving alone the cells on paths with less
than 60 ps of setup slack at SS. Two late steps at FF, functional then
shift, slow what is still under 1 ps of hold with a reserve of only 20 ps.
The hold sessions' clock buffer step is off in a round, since the clock
tree is frozen (`eighth_route <eighth_route.rst>`_). ``eco/write_round.tcl`` checks the SLVT share and
writes the database, DEF and netlist. The round then counts what it touched
with ``scripts/eco_touch.tcl`` (against its input and against the frozen
database, where the 4% limit applies), checks the SLVT share, and proves its
netlist equal to the frozen synthesized one with ``signoff run
signoff/lsu_850.toml --only equiv``.

Timing is at SS in functional mode, and hold at FF, with sign-off's
parasitics of the round's input, which a Vt swap leaves unchanged.

+------------+---------------------+--------------+----------+------------+----------+----------+---------+---------+
| Round      | Database            | Stage        | WNS ps   | TNS ps     | Hold ps, | Hold ps, | Touched | Touched |
|            |                     |              |          |            | func     | shift    | (round) | (total) |
+============+=====================+==============+==========+============+==========+==========+=========+=========+
| start      | first pass, 15fa1fa | routed       | -747.2   | -175,511   | -24.5    | -14.0    |         |         |
+------------+---------------------+--------------+----------+------------+----------+----------+---------+---------+
| 1, trial   | first pass, 15fa1fa | global route | -412.1   | -39,901    | +10.0    |          | 4,368   | 4,368,  |
|            |                     | (1)          |          |            | (1)      |          |         | 5.04%   |
+------------+---------------------+--------------+----------+------------+----------+----------+---------+---------+
| 1, Vt      | fifth route with    | routed, no   | +2.2     | 0          | +3.8     | -0.2     | 524     | 524,    |
| swap trial | post-route repair,  | router       |          |            |          | (2)      |         | 0.619%  |
|            | a40b01c             |              |          |            |          |          |         |         |
+------------+---------------------+--------------+----------+------------+----------+----------+---------+---------+
| 1          | sixth route,        | routed, no   | +2.1     | 0          | met      | met      | 419     | 419,    |
|            | c2a9e7d             | router       |          |            |          |          |         | 0.494%  |
+------------+---------------------+--------------+----------+------------+----------+----------+---------+---------+
| 1          | sixth route with    | routed, no   | +2.3     | 0          | +2.0     | met      | 422     | 422,    |
|            | port skew step,     | router       |          |            |          |          |         | 0.498%  |
|            | 008ef94             |              |          |            |          |          |         |         |
+------------+---------------------+--------------+----------+------------+----------+----------+---------+---------+
| 1          | seventh route,      | routed, no   | +2.0     | 0          | +0.9     | +0.6     | 421     | 421,    |
|            | c49f448             | router       |          |            |          |          |         | 0.497%  |
+------------+---------------------+--------------+----------+------------+----------+----------+---------+---------+
| 1, failed  | eighth route,       | routed, no   | -13.9    |            |          | -7.06    | 385     | 385,    |
|            | 0a66bcb             | router (3)   |          |            |          | (SS)     |         | 0.454%  |
+------------+---------------------+--------------+----------+------------+----------+----------+---------+---------+
| 1          | ninth route,        | routed, no   | +2.0     | 0          | +1.1     | +1.1     | 379     | 379,    |
|            | 89bfd56             | router (3)   |          |            |          |          |         | 0.447%  |
+------------+---------------------+--------------+----------+------------+----------+----------+---------+---------+
| 1          | tenth route,        | routed, no   | +2.0     | 0          | +1.1     | +1.1     | 379     | 379,    |
|            | 3074634 (release)   | router (3)   |          |            |          |          |         | 0.447%  |
+------------+---------------------+--------------+----------+------------+----------+----------+---------+---------+
| 1          | eleventh route,     | routed, no   | +2.0     | 0          | +5.9     | +4.6     | 376     | 376,    |
|            | effa508             | router (3)   |          |            |          |          |         | 0.443%  |
+------------+---------------------+--------------+----------+------------+----------+----------+---------+---------+
| 1          | twelfth route,      | routed, no   | +2.0     | 0          | +5.9     | +4.6     | 376     | 376,    |
|            | b0492b8 (release    | router (3)   |          |            |          |          |         | 0.443%  |
|            | 1.1)                |              |          |            |          |          |         |         |
+------------+---------------------+--------------+----------+------------+----------+----------+---------+---------+
| 1          | seventeenth route,  | routed, no   | +2.0     | 0          | +4.4     | +0.6     | 502     | 502,    |
|            | 85ba8dd (main)      | router (3)   |          |            |          |          |         | 0.586%  |
+------------+---------------------+--------------+----------+------------+----------+----------+---------+---------+

The start row is `timing_850 <timing_850.rst>`_. (1) From the round's own
session with both corners loaded, in which the nets that the round changed are
estimated from placement. (2) The round's own shift session, which reads
sign-off's parasitics as sign-off does. Shift-mode hold of a round needs sign-off's
extraction of its routed layout and was not measured. (3) ``signoff`` on
the 850 MHz configuration; hold is the worst corner's, at FF unless
marked. The eighth route's round failed frozen and slack; its record and
the fix are in `eighth_route <eighth_route.rst>`_, the ninth route's run
in `ninth_route <ninth_route.rst>`_, and the release's rebuild, which
repeated it, in `tenth_route <tenth_route.rst>`_. The eleventh route's
round ran with effa508's hold sessions (`eleventh_route
<eleventh_route.rst>`_), and release 1.1's rebuild repeated it in
`twelfth_route <twelfth_route.rst>`_.

Round 1 on the first-pass database
----------------------------------

These runs developed the round on the first pass to the GDS (commit 15fa1fa,
run `third_route <third_route.rst>`_), not on the signed-off database. That
database misses setup by about 700 ps at 820 MHz, so its figures test the
script and not the 850 MHz target. Each run was set to stop after the
incremental global route (``ECO_STOP_AFTER=global_route``) and ran at two
threads.

The first run stopped in setup repair after 190 moves::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_load_pipe\[1\].u_load_pipe/place8232/Y'
    and net 'g_load_pipe\[1\].u_load_pipe/net8231' at grid (77805, 58425): found route to 1 pins, expected 17

Rebuffering builds its trees from the routes that the incremental global
route reads back from the database, and those did not reach every pin. The
round now repairs setup by Vt swap, resizing and load splitting only. The
incremental global route must stay open across the repair, because a net that
is made before it opens gets no guides.

The second run reached legalization and stopped on five cells that had been
widened onto taps (``DPL-0033``), and it had used no SLVT cell. The fit check
now counts taps as neighbours. The SLVT LEF is now read before the Liberty
files, since Liberty cells without a master are made dont-use when the
database is read (``ORD-2056``).

The third run reached the global route in 29 minutes, and its memory stood
at 3.9 GB during hold repair:

+------------------------------------+-----------+------------+--------------+
| step                               | WNS ps    | TNS ps     | hold WNS ps  |
+====================================+===========+============+==============+
| start                              | -747.2    | -173,465   | -40.9        |
+------------------------------------+-----------+------------+--------------+
| setup repair (2,717 Vt swaps, 504  | -389.7    | -29,629    | -40.9        |
| upsized, 62 load-splitting buffers)|           |            |              |
+------------------------------------+-----------+------------+--------------+
| hold repair (1,727 buffers)        | -389.7    | -29,915    | +10.0        |
+------------------------------------+-----------+------------+--------------+
| fit in place (98 kept, 126 back to | -412.1    | -39,901    | +10.0        |
| their drive), legalization and     |           |            |              |
| incremental global route           |           |            |              |
+------------------------------------+-----------+------------+--------------+

Its checks gave these lines::

    eco_touch: added          1789  u_store_queue/hold26692
    eco_touch: resized           4  g_load_pipe\[0\].u_load_pipe/_3579_
    eco_touch: swapped        2575  g_load_pipe\[0\].u_load_pipe/_3324_
    eco_touch: moved             0  -
    eco_touch: FAIL 4368 of 86605 instances touched, 5.044%, above the limit of 4%
    check_vt_share: PASS SLVT share 2.938% of 88384 cells (2597), 2.31% of 12101.9 um2 by area, the limit is 35%
    PASS  equiv        6 of 6 items passed, 48 s

A fourth run, with the scripts as committed (``make -f eco/eco.mk eco-round``),
gave the same figures in 32 minutes, and ``eco-round-checks`` failed on the
touch count alone. It also showed that the incremental global route had
already taken the wires off all 8,248 nets of the new and changed cells, for
the detailed route to route again.

``signoff run signoff/lsu_850.toml --only frozen`` on the same database passed
all 11 items with no exception (logic, ports, pins, pin order, outline,
placement, clock tree, and the grid on V7 to M9), and counted the same 1,789
added and 2,579 resized cells. With ``placement,goals`` added, its goal failed
as the count did (``touched_pct: 5.0442 (at most 4)``).

The hold buffers are two fifths of the touched cells. With both corners
loaded, the session sees 726 hold misses at -40.9 ps, as the flow's own
finish report does, where a session with FF alone sees 106 at -24.5 ps and
sign-off 121 at -24.5 ps. Hold repair in a session with the fast corner alone is
the next thing to try. The worst setup path is still the wound data bank
control net of the first pass, which no resizing mends.

Not run or not checked: the detailed route, fill and the writing of the
database, DEF, netlist and GDS, which need about 35 GB here; the timing of the
round after extraction; shift-mode hold of the round.

Round 1 by Vt swap on the fifth route
-------------------------------------

This trial ran round 1 as it stands on the fifth route after the post-route
repair (flow a40b01c with the round scripts of this commit, four threads),
with the parasitics of a full ``signoff`` run on that database. That database
does not pass sign-off (shift hold -0.2 ps, five slew pins), so the trial
tests the round, not the release. Setup at 850 MHz, SS, functional mode:

+----------------------------------+----------+-----------+-----------+--------+
| point in the round               | WNS ps   | TNS ps    | endpoints | swaps  |
+==================================+==========+===========+===========+========+
| start                            | -36.7    | -6,821.5  | 442       |        |
+----------------------------------+----------+-----------+-----------+--------+
| after 8 swap rounds              | -10.2    | -27.6     | 5         | 492    |
+----------------------------------+----------+-----------+-----------+--------+
| after 20 swap rounds             | +2.2     | 0         | 0         | 524    |
+----------------------------------+----------+-----------+-----------+--------+

A first run with eight swap rounds stopped with five endpoints left; the
last rounds each swap one to three cells on paths a fraction of a picosecond
short, so the script now runs up to 20. Of the 524 swaps, 194 were LVT and
330 RVT cells. Hold at FF stayed at +3.8 ps in functional mode and at the
820 MHz database's -0.2 ps on two ring ports in shift mode, with no cell left
to slow on those paths. Its checks gave::

    eco_touch: PASS 524 of 84593 instances touched, 0.619%, the limit is 4%
    check_vt_share: PASS SLVT share 0.886% of 84583 cells (749), 0.71% of 11845.7 um2 by area, the limit is 35%
    PASS  equiv        6 of 6 items passed, 62 s

The round took 8 minutes with its checks. Not run on this trial: the GDS and
the full ``signoff run signoff/lsu_850.toml``.

Round 1 on the sixth route, first run
-------------------------------------

The first run on the sixth route's database (flow c820d0f, before the hold
sessions at every corner, up to 20 setup rounds, four threads) started from
-36.4 ps, -5,405.0 ps in all, on 375 endpoints at 850 MHz and ended at
-3.1 ps on two endpoints after 407 swaps (272 from RVT, 135 from LVT). The
worst path left is the clock gate enable of ``u_cache/u_miss_unit/g_mshr[2]``
from the store queue's head pointer, where the last rounds swapped one to
three cells each; the round now runs up to 40. Hold at FF was met in both
modes. Its checks gave::

    eco_touch: PASS 407 of 84761 instances touched, 0.480%, the limit is 4%
    check_vt_share: PASS SLVT share 0.656% of 84751 cells (556), 0.52% of 12081.4 um2 by area, the limit is 35%
    PASS  equiv        6 of 6 items passed, 51 s

Round 1 on the sixth route
--------------------------

The round as committed (flow c2a9e7d, up to 40 setup rounds, hold at every
corner in both modes, four threads), on the sixth route's final database
with the parasitics of its ``--record`` sign-off run, took 19 minutes with
its checks:

+-----------------------------------+----------+-----------+-----------+--------+
| point in the round                | WNS ps   | TNS ps    | endpoints | swaps  |
+===================================+==========+===========+===========+========+
| start, 850 MHz at SS              | -36.4    | -5,388.6  | 375       |        |
+-----------------------------------+----------+-----------+-----------+--------+
| after 29 swap rounds              | +2.1     | 0         | 0         | 419    |
+-----------------------------------+----------+-----------+-----------+--------+

Of the 419 swaps to SLVT, 282 were RVT and 137 LVT cells. The seven hold
sessions (FF, SS and TT in both modes, then FF in functional mode) found no
hold miss and swapped nothing. Its checks gave::

    eco_touch: PASS 419 of 84761 instances touched, 0.494%, the limit is 4%
    check_vt_share: PASS SLVT share 0.680% of 84751 cells (576), 0.55% of 12081.4 um2 by area, the limit is 35%
    PASS  equiv        6 of 6 items passed, 68 s
    eco-round-checks: PASS

``make -f eco/eco.mk eco-timing`` on the round's database, one corner a
session with the frozen database's parasitics, gave::

    timing: lsu_func_850 slow setup WNS 0.0 ps TNS 0.0 ps, 0 failing endpoints, 0 instances on their paths
    timing: lsu_func_850 slow hold WNS 0.0 ps TNS 0.0 ps, 0 failing endpoints, 0 instances on their paths
    timing: lsu_func_850 fast setup WNS 0.0 ps TNS 0.0 ps, 0 failing endpoints, 0 instances on their paths
    timing: lsu_func_850 fast hold WNS 0.0 ps TNS 0.0 ps, 0 failing endpoints, 0 instances on their paths

850 MHz sign-off of round 1
---------------------------

``make -f eco/eco.mk eco-gds`` streamed the round's GDS, and ``signoff run
signoff/lsu_850.toml`` (``-j 6``, not recorded) judged the round's
database. It passed slack (36 of 36 items: setup at 850 MHz and hold at
every corner in both modes), frozen (11 of 11, with no exception), equiv,
lvs, electrical, routing, corners, parasitics, placement, size, structure,
grid, design, crossings, bench, coverage, macros, rtl, gatesim,
exceptions and constrained. It failed::

    FAIL  power        3 of 4 items passed
            fail period/clk: the workload test=workload runs clk at 1.22 ns, and the mode func signs it off at 1.1765 ns;
                 pass the bench that period in power.workload
    FAIL  clocks       12 of 13 items passed
            fail port_skew/func/SS/clk: 0.070484 ns (at most 0.058825), u_load_queue/g_entry[21].page[7]$_DFF_P_/CLK
                 at 0.5128, mean 0.4423; 5 of 6128 port registers over
    OPEN  sdc          23 of 24 items passed

The sdc item is the pending setup uncertainty of the locked limits. The port
skew is the 820 MHz database's, against 5% of the shorter period. The
configuration now passes the bench the 850 MHz period for the power run
(``power.workload``); with it, a run of power and ir alone passed power.

That run (``signoff run signoff/lsu_850.toml --only power,ir``, ``-j 4``)
gave::

    PASS  power        4 of 4 items passed, 464 s
    FAIL  ir           1 of 2 items passed, 786 s
            fail drop/VDD: 3.6677 % (at most 3), 25.7 mV at u_load_queue/g_entry[6].u_clock_gate/u_icg (115.209, 139.05)
    figures: power_mw=67.977

The drop at 850 MHz is 3.67% on VDD, at the same rail as at 820 MHz (review
R13). The drop, the port skew and the setup uncertainty stand in
``signoff/pending`` under ``lsu_850``.

The full run ended after 45 minutes with drc, mutants and goals passing
(``period_ns=1.1765``, ``touched_pct=0.49439``, ``setup_slack_ns=0.002135``,
``hold_slack_ns=0.001978``) and the verdict ``SIGNOFF FAIL lsu_850 (not
signed off): 25 passed; failed: power, ir, clocks, record; open: sdc``. Its
ir check did not run, since its power run had failed on the period, and its
record check needs ``runs/signoff.csv`` to hold rows for ``lsu_850``, which a
run with ``--record`` writes; neither full run was repeated in the session.

A full run with ``--record`` (``signoff run signoff/lsu_850.toml -j 8
--record``, 43 minutes, on commit 38bdc63) then judged the same round with the
bench at the 850 MHz period. Every item that was not pending passed, and
``runs/signoff.csv`` holds its rows::

    OPEN  ir           1 of 2 items passed, 1438 s
            fail drop/VDD: 3.6677 % (at most 3), 25.7 mV at u_load_queue/g_entry[6].u_clock_gate/u_icg (115.209, 139.05)
    OPEN  clocks       12 of 13 items passed, 2519 s
    OPEN  sdc          23 of 24 items passed, 2522 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN lsu_850 (not signed off): 26 passed; open: ir, clocks, sdc; not applicable: antenna, rebuilt, levels, faults, record

Round 1 on the database with the port skew step
-----------------------------------------------

The 820 MHz database now comes from the post-route stage with its port skew
step (flow 008ef94, `rail_stacks <rail_stacks.rst>`_), which took 45 more
clock cells to SLVT. ``make -f eco/eco.mk eco-round ECO_THREADS=4`` ran
round 1 on it, with sign-off's parasitics of the recorded 820 MHz run, in 11
minutes with its checks::

    round_1: start, 373 setup and 0 hold endpoints fail
    round_1: round 1: 402 endpoints under 2 ps, 215 cells swapped to SLVT
    round_1: round 29: 1 endpoints under 2 ps, 1 cells swapped to SLVT
    round_1: after setup repair, 0 setup and 0 hold endpoints fail
    round_1: round 1 swapped 422 cells: 282 R to SL, 140 L to SL
    eco_touch: PASS 422 of 84761 instances touched, 0.498%, the limit is 4%
    check_vt_share: PASS SLVT share 0.736% of 84751 cells (624), 0.66% of 12081.4 um2 by area, the limit is 35%
    eco-round-checks: PASS

Setup at 850 MHz went from -36.7 ps (TNS -5,397.0 ps) to +2.3 ps at SS. The
hold sessions at SS, TT and FF in both modes found nothing to repair (worst
+2.0 ps at FF).

``make -f eco/eco.mk eco-gds`` streamed its GDS, and ``signoff run
signoff/lsu_850.toml -j 6 --record`` (27 minutes, on commit fb194ac) judged
it, with the 820 MHz run's rows in ``runs/signoff.csv`` beside its own::

    PASS  frozen       11 of 11 items passed, 274 s
    PASS  slack        36 of 36 items passed, 342 s
    OPEN  ir           1 of 2 items passed, 1131 s
            fail drop/VDD: 3.7323 % (at most 3), 26.1 mV at u_load_queue/g_entry[3].u_clock_gate/u_icg (113.967, 139.05)
    PASS  clocks       13 of 13 items passed, 1337 s
    OPEN  sdc          23 of 24 items passed, 1338 s
    PASS  drc          3 of 3 items passed, 1596 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=67.983 period_ns=1.1765 setup_slack_ns=0.002273 hold_slack_ns=0.001978 ... touched_pct=0.49793
    SIGNOFF OPEN lsu_850 (not signed off): 27 passed; open: ir, sdc; not applicable: antenna, rebuilt, levels, faults, record

The port skew passes at 850 MHz as well, since the rounds keep the 820 MHz
tree. The two open items stand in ``signoff/pending``: the drop at the rail
under the tag banks, and the locked limits' setup uncertainty.

Round 1 on the seventh route
----------------------------

The seventh route (`seventh_route <seventh_route.rst>`_, flow c49f448) has
the rail stacks under the tag banks, and its 820 MHz sign-off is open only
on three slew misses. ``make -f eco/eco.mk eco-round ECO_THREADS=4`` ran
round 1 on its final database, with sign-off's parasitics of its first 820
MHz run (the same database), in 10 minutes with its checks::

    round_1: start, 347 setup and 0 hold endpoints fail
    round_1: round 1: 374 endpoints under 2 ps, 207 cells swapped to SLVT
    round_1: round 29: 1 endpoints under 2 ps, 1 cells swapped to SLVT
    round_1: after setup repair, 0 setup and 0 hold endpoints fail
    round_1: round 1 swapped 421 cells: 132 L to SL, 289 R to SL
    eco_touch: PASS 421 of 84685 instances touched, 0.497%, the limit is 4%
    check_vt_share: PASS SLVT share 0.732% of 84675 cells (620), 0.65% of 12072.6 um2 by area, the limit is 35%
    PASS  equiv        6 of 6 items passed, 32 s
    eco-round-checks: PASS

Timed at 850 MHz with its 3% uncertainty before the round, the 820 MHz
database missed setup at SS by 36.7 ps (TNS -5,219.7 ps) on 347 endpoints
(review R22). ``make -f eco/eco.mk eco-timing ECO_THREADS=2``, with the
parasitics of the recorded 820 MHz run, gave::

    timing: lsu_func_850 slow setup WNS -36.7 ps TNS -5219.7 ps, 347 failing endpoints, 1870 instances on their paths
    timing: lsu_func_850 slow hold WNS 0.0 ps TNS 0.0 ps, 0 failing endpoints, 0 instances on their paths

After the round setup was +2.0 ps. The hold sessions found
nothing to repair; the worst hold was +0.6 ps at FF in shift mode and +0.9
ps at FF in functional mode.

``make -f eco/eco.mk eco-gds`` streamed its GDS. The first ``signoff run
signoff/lsu_850.toml -j 6 --record`` was stopped after 16 minutes, since it
had read ``signoff/pending`` before the slew rows were added and would have
failed on them. The second (dcfc7e6, 26 minutes) renewed the ``lsu_850``
rows of ``runs/signoff.csv``::

    PASS  frozen       11 of 11 items passed, 242 s
    OPEN  electrical   11 of 13 items passed, 265 s
            fail slew/func/SS: 3 pins over; worst u_cache/u_data_ctrl/_08316_/B 0.3373 ns (at most 0.32), u_load_queue/place12895/A 0.3212 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 268 s
    PASS  power        4 of 4 items passed, 607 s
    PASS  ir           2 of 2 items passed, 1147 s
    PASS  clocks       13 of 13 items passed, 1292 s
    OPEN  sdc          23 of 24 items passed, 1294 s
    PASS  drc          3 of 3 items passed, 1522 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=67.97 period_ns=1.1765 setup_slack_ns=0.002025 hold_slack_ns=0.000582 ... touched_pct=0.4972
    SIGNOFF OPEN lsu_850 (not signed off): 27 passed; open: electrical, sdc; not applicable: antenna, rebuilt, levels, faults, record

With the workload at 850 MHz the drop is 1.59% on VDD and 1.61% on VSS
(review R13), against 3.73% on VDD before the rail stacks. The open items
are the frozen database's slew misses, which a Vt swap cannot clear since
both drivers are SLVT already, and the locked limits' setup uncertainty.

Round 1 on the eighth and ninth routes
--------------------------------------

On the eighth route (0a66bcb) the round met setup by its own timing
(+2.0 ps, 385 swaps), but its hold sessions' clock buffer step swapped the
core tree's root ``clkbuf_0_core_clk_regs``, four buffers below it and
``max_length15695`` to SLVT. ``signoff`` on the 850 MHz configuration then
failed frozen (``clock_tree``: 6 changes) and slack (setup -13.9 ps at SS
on 17 input paths, hold -7.06 ps in shift mode at SS on
``u_event_counters/snapshot_ack`` to ``u_ring_node/u_ack_sync/stage1_reg``).
With that step off, a probe left one hold miss at FF in shift mode,
-1.4 ps, whose cells the 60 ps setup reserve held; a probe with a 20 ps
reserve in every step mended it, but its SS session counted two endpoints
failing setup.

The round as it stands (89bfd56) keeps the clock tree whole and adds two
late steps at FF with a 20 ps reserve and a 1 ps margin. On the ninth
route it swapped 376 cells for setup (115 LVT and 261 RVT to SLVT, 21
steps), 3 LVT to RVT at FF in shift mode, and in the late shift step 1
SLVT to LVT, which mended the -1.4 ps miss. The touch count gives 379 of
84,824 instances (0.447%), the SLVT share is 0.644% (546 cells), the
equivalence check passes, and ``signoff`` on the 850 MHz configuration
passes every item but the pending sdc item: setup +2.0 ps at SS, hold
+1.1 ps at FF in both modes, frozen 11 of 11, static drop 1.61% with the
workload at 850 MHz (review R13).
