Fourteenth route: main's RTL with the post-route setup mend
===========================================================

The fourteenth route is ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of 3e5acce, cloned into a folder of its own with an empty
``build/`` and the locked limits beside it (15 cores, 48 GiB, Debian 13,
OpenROAD 26Q2, ``signoff`` 1.6d), started at 03:10 on Dec 24. Its RTL is
main's, with the miss unit of c4c9939, on release 1.1's outline and pins.
Its flow adds one step to the thirteenth route's: the SS functional hold
session of the post-route stage repairs setup again
(`thirteenth_route <thirteenth_route.rst>`_, cause of the setup miss).

Stages
------

+-----------------------------------+------------------------+-----------------------+
| Figure                            | This route             | Thirteenth route      |
+===================================+========================+=======================+
| cells after synthesis             | 74,942                 | 75,514                |
+-----------------------------------+------------------------+-----------------------+
| placed WNS / TNS at SS            | -44.7 / -91.6 ps       | -13.9 / -20.1 ps      |
+-----------------------------------+------------------------+-----------------------+
| after the tree WNS / TNS          | -64.8 / -548.2 ps      | -23.7 / -63.2 ps      |
+-----------------------------------+------------------------+-----------------------+
| global route WNS / TNS            | -100.2 / -3,450.4 ps   | -6.9 / -10.3 ps       |
| (see below), hold                 | +8.7 ps                | +9.3 ps               |
+-----------------------------------+------------------------+-----------------------+
| global route overflow             | 0                      | 0                     |
+-----------------------------------+------------------------+-----------------------+
| detailed route                    | 0 violations,          | 0 violations,         |
|                                   | 1 h 39 min             | 1 h 39 min            |
+-----------------------------------+------------------------+-----------------------+
| wire, vias                        | 1,045,996 um,          | 1,038,425 um,         |
|                                   | 1,068,047              | 1,065,100             |
+-----------------------------------+------------------------+-----------------------+
| cells, cell area (final)          | 85,589, 12,200.4 um2   | 85,295, 12,130.7 um2  |
+-----------------------------------+------------------------+-----------------------+
| SLVT share (own check)            | 0.359% (307)           | 0.259% (221)          |
+-----------------------------------+------------------------+-----------------------+

The placed and tree figures are each stage's own report at SS. The layout
picture is ``fourteenth_route_final.png``.

Post-route stage
----------------

The SS session swapped 214 cells to SLVT (108 from RVT, 106 from LVT) and
ended at +5.1 ps. The FF functional hold session started with 16 hold
misses (-21.5 ps), slowed 139 cells and registers to RVT and, for four
endpoints left, swapped 14 clock buffers to SLVT, among them the register
tree's root (``clkbuf_regs_0_clk``, ``clkbuf_0_core_clk_regs``) and the
writeback data gate's first buffer. The SS functional session then read::

    post_route_hold: start, 7 setup and 1 hold endpoints fail
    post_route_hold: before the setup repair, 7 setup and 0 hold endpoints fail
    worst slack max -15.5
    post_route_hold: after the setup repair, 0 setup and 0 hold endpoints fail
    worst slack max 4.5

This is the case of the thirteenth route, now mended: 86 cells swapped in
that session (79 to SLVT), and sign-off's setup slack is +4.4 ps.

One hold miss stayed in every FF session and in the TT shift session,
with no cell left to swap::

    post_route_hold: left under the margin: u_cache/u_miss_unit/wb_data[8]$_DFF_P_/SI at -20.7 ps

Sign-off at 820 MHz
-------------------

The own checks, their self-tests, the scan shift simulation through all 16
chains and its self-test, and ``xcheck`` and its self-test pass.
``signoff run signoff/lsu.toml -j 8 --record`` fails on hold and on the
port register skew at FF::

    FAIL  slack        33 of 36 items passed, 328 s
            fail hold/func/FF: -0.018378 ns (at least 0), scan_in[11] to u_cache/u_miss_unit/wb_data[8]$_DFF_P_/SI; 1 of 23447 endpoints miss, by 0.01838 ns in all
            fail hold/shift/TT: -0.001489 ns (at least 0), scan_in[11] to u_cache/u_miss_unit/wb_data[8]$_DFF_P_/SI; 1 of 23452 endpoints miss, by 0.001489 ns in all
            fail hold/shift/FF: -0.020707 ns (at least 0), scan_in[11] to u_cache/u_miss_unit/wb_data[8]$_DFF_P_/SI; 1 of 23452 endpoints miss, by 0.02071 ns in all
    FAIL  clocks       12 of 13 items passed, 1693 s
            fail port_skew/func/FF/clk: 0.062051 ns (at most 0.060975), u_cache/u_miss_unit/wb_data[7]$_DFF_P_/CLK at 0.3436, mean 0.2815; 47 of 6136 port registers over
    figures: ... synth_cells=74942 ... cell_area_um2=12200 wire_length_um=1.046e+06 power_mw=66.95 period_ns=1.2195 setup_slack_ns=0.004383 hold_slack_ns=-0.020707 ...
    SIGNOFF FAIL lsu (not signed off): 26 passed; failed: slack, clocks; ...

Every other item passes (setup +4.4 ps; routing, drc, lvs, ir, power,
gatesim, mutants, bench among them). The port register skew is 44.1 ps at
SS and 54.0 ps at TT against the same 61.0 ps limit.

Cause: the writeback data's clock branch
----------------------------------------

The miss unit's 512 writeback data registers sit in two columns, in the
channels west of data bank 5 and east of data bank 6 (x 165 to 175 um and
215 to 223 um, y 5 to 93 um; the two banks abut between them), behind one
clock gate. Read from the final
database, the net ``clknet_1_0__leaf_u_cache/u_miss_unit/wb_data_clk``
feeds 16 leaf buffers in both columns over 224 um of wire, so the leaves
below it arrive late, and more so at FF, where the wire's share of the
delay is larger: 44.1 ps after the mean at SS, 54.0 at TT and 62.1 at FF.
The post-route port skew repair, which works at SS, had those buffers at
SLVT already.

The same branch hid the hold miss before routing. The global route stage
read the constraints on the placement estimate, where the register nearest
the mean clock arrival was ``wb_data[443]`` (505.9 ps at SS after the
tree). On the router's wires that branch came later, and the port budgets
counted from ``wb_data[444]`` at 588.0 ps: the stage's repair chased a
setup miss of -100 ps on port paths (``rob_flush_lq_index[1]`` to
``event_order_clear``) that the post-route stage, which reads the
constraints again, no longer saw, and its hold repair did not see the
miss from ``scan_in[11]`` into that branch, since the scan inputs' budget
came late by the same amount.

The mend of the second part: the global route stage reads the constraints
again on the router's parasitics, before its repair (``flow/global_route.tcl``,
761ad31). Replayed on this route's ``4_cts.odb`` with
that change, at the flow's eight threads::

    global_route: before repair
    worst slack max -113.3
    tns max -27799.4
    worst slack min -48.7
    [INFO RSZ-0046] Found 305 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 314 hold buffers.
    ...
    worst slack max -34.4
    tns max -157.0
    worst slack min 5.0

against -100.2 ps, -3,450.4 ps and +8.7 ps (15 hold buffers) on this
route. The worst path left is ``rob_flush_lq_index[1]`` into
``event_order_clear`` (-34.4 ps): the port's net carries 20.4 fF, since
its input buffer stands at its loads rather than at the pin. That replay
was not routed. The late branch itself, and the FF port skew with it, has
no mend yet.

ECO round 1 at 850 MHz
----------------------

The round swapped 237 cells to SLVT (139 from RVT, 98 from LVT), 240
instances touched in all (0.280%, own count), and its SS session ended at
-15.8 ps with two endpoints and no cell left to swap on them. Sign-off
of the round's database::

    FAIL  slack        32 of 36 items passed, 231 s
            fail setup/func/SS: -0.015827 ns (at least 0), rob_flush_lq_index[1] to u_load_queue/event_order_clear$_SDFF_PN0_/D; 2 of 23454 endpoints miss, by 0.01854 ns in all
            fail hold/func/FF, hold/shift/TT, hold/shift/FF: as at 820 MHz
    FAIL  clocks       12 of 13 items passed, 1287 s
            fail port_skew/func/FF/clk: 0.062051 ns (at most 0.058825), u_cache/u_miss_unit/wb_data[7]$_DFF_P_/CLK at 0.3436, mean 0.2815; 88 of 6136 port registers over
    OPEN  sdc          23 of 24 items passed, 1289 s
    figures: ... power_mw=68.209 period_ns=1.1765 setup_slack_ns=-0.015827 hold_slack_ns=-0.020707 ... touched_pct=0.28041
    SIGNOFF FAIL lsu_850 (not signed off): 26 passed; failed: slack, clocks; open: sdc; ...

``make signoff`` ended ``make signoff: FAIL in signoff signoff-850`` after
4 h 24 min (07:35). The setup miss at 850 MHz is the input whose buffer
stands 106 um from its pin (above); ``rob_flush_lq_index[2]`` is the other
such input.

Input buffers away from their pins
----------------------------------

Read from the final database: the input buffers of ``rob_flush_lq_index[1]``
and ``[2]`` stand 106 um from their pins, against at most 13 um for every
other input (median 6.3 um) and at most 14 um on the thirteenth route.
The two pins lie at x 47.4 to 47.5 um on the south edge, where the spot
beside the pin falls in data bank 0's halo, so the global placement step
left those buffers where the placer had put them, at y 105 um, from the
first placement on. The placement step now moves such a buffer to the
nearest side of the halo when that is nearer than the placer's spot
(``flow/global_place.tcl``, 761ad31).
Replayed on this route's ``3_1_scan.odb`` at eight threads, the step
moved 1,936 port buffers beside their pins and left none (1,904 and 32 on
this route); both buffers stand at (47.3, 2.2) um, and the stage's own
report after its repair reads -148.6 ps and -27,771 ps at SS against
-180.3 ps and -32,713 ps on this route. That replay went no further than
global placement.

Not done
--------

Main's RTL is not signed off: this route fails at 820 MHz on hold (one
endpoint) and on the FF port register skew, and at 850 MHz on setup as
well. No routed database has the global route or placement changes. ``--record`` wrote the route's figures into the
clone's ``runs/signoff.csv``; that file was not carried into the
repository, which keeps release 1.1's figures. No views were built.
