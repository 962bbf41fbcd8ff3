Seventeenth route: main's RTL from one ``make signoff`` on a clean checkout
===========================================================================

The seventeenth route is ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of 85ba8dd, cloned into a folder of its own with an empty
``build/`` and the locked limits beside it (15 cores, 48 GiB, Debian 13,
OpenROAD 26Q2, ``signoff`` 1.6d), started at 10:33 on Dec 26, alone on the
machine but for one CI dry run during synthesis and placement. Its RTL is
the sixteenth route's (59a217a), and its flow to the 820 MHz database is
the sixteenth route's too (`sixteenth_route <sixteenth_route.rst>`_); the
commits after 59a217a change the bench (c2f40d2), the documents and ECO
round 1 (74d49a5, 85ba8dd), whose swap loop now runs a second pass on the
ten worst paths into each endpoint and then swaps the capturing and
launching registers of a path still under the margin to SLVT
(`eco_rounds <eco_rounds.rst>`_). The layout is main's.

Stages
------

Every stage up to the global route printed the sixteenth route's figures:
75,406 cells after synthesis, placed at -15.9 / -29.7 ps (WNS / TNS at
SS), 1,936 port buffers moved beside their pins and none left, -25.1 /
-44.9 ps and hold -10.4 ps after the tree (6,149 hold buffers in the tree
stage, 38 in shift mode), and at global route WNS 0.0 ps, TNS 0.0 ps, hold
+4.8 ps at FF (335 hold buffers), no overflow and 1,247,836 um of wire.
Synthesis to the end of the global route took 1 h 15 min.

Detailed route
--------------

The detailed route started at 11:48 at twelve threads and converged in
eight passes and 1 h 45 min (peak 31.4 GB)::

    [INFO DRT-0199]   Number of violations = 27402.
    [INFO DRT-0199]   Number of violations = 4069.
    [INFO DRT-0199]   Number of violations = 2801.
    [INFO DRT-0199]   Number of violations = 93.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1060979 um.
    Total number of vias = 1076083.

The first three passes left the counts at which the sixteenth route was
stopped.

Post-route stage
----------------

On sign-off's parasitics of the routed database the SS session started at
-34.6 ps (28 endpoints), swapped 21 clock cells to SLVT for the port
register skew and 8 drivers for slew, and ended its 20 setup rounds at
-0.5 ps on one endpoint, 154 cells swapped (106 from RVT, 48 from LVT).
The FF functional hold session found one hold miss left after slowing
cells and launching registers, and swapped six clock buffers above its
register to SLVT, the register tree's root ``clkbuf_0_core_clk_regs``
among them. The SS functional session then read::

    post_route_hold: start, 5 setup and 1 hold endpoints fail
    worst slack max -11.9
    ...
    post_route_hold: after the setup repair
    worst slack max 3.7
    worst slack min 8.8
    post_route_hold: after the setup repair, 0 setup and 0 hold endpoints fail

and swapped 47 cells. The later sessions swapped none or slowed cells
only, and the last FF functional session left four endpoints under its
8 ps hold margin, the worst at +4.4 ps
(``u_store_queue/g_entry[5].data_q[75]$_DFF_P_/SI``). The layout picture of
the final database is ``seventeenth_route_final.png``
(``scripts/layout_picture.py`` at 600 pixels; cells coloured by unit,
SRAMs in dark red).

Sign-off at 820 MHz
-------------------

The own checks (utilization, outline, pins, macros, SLVT share, signal
layers, scan chains), their self-tests, the scan shift simulation and its
self-test, and ``xcheck`` and its self-test pass on the final database.
``signoff run signoff/lsu.toml -j 8 --record`` (24 minutes)::

    PASS  slack        36 of 36 items passed, 316 s
    PASS  clocks       13 of 13 items passed, 1437 s
    PASS  mutants      2 of 2 items passed, 1450 s
            note: survivor 11 (all): rtl/lsu_event_counters.sv:38: u_event_counters.increment[0] stuck at 1 in ...
    figures: ... synth_cells=75396 die_area_um2=46672 core_area_um2=44809 cell_area_um2=12238 wire_length_um=1.061e+06 power_mw=67.452 period_ns=1.2195 setup_slack_ns=0.003728 hold_slack_ns=0.000615 ...
    SIGNOFF PASS lsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock item read "not applicable" because the clone had no locked
limits beside it when this run started; ``signoff lock`` in the clone,
run once they were put there, ends ``LOCK PASS`` (0 of 1 locked files
missing or changed), and the 850 MHz run below compares them.

Setup at SS +3.7 ps (``u_store_pipe/bcast_ppn[5]`` to
``u_load_queue/rob_violation_lq_index[2]``); hold +8.8 ps at SS, +9.1 ps
(functional) and +5.4 ps (shift) at TT, +4.4 ps (functional) and +0.6 ps
(shift) at FF, the worst on the port path ``scan_in[6]`` to
``u_store_queue/g_entry[5].data_q[75]``; static drop 1.40% on VDD
(9.8 mV) and 1.14% on VSS; core clock skew 67.4 ps, port register skew
39.3 ps at SS, 35.9 ps at TT and 37.2 ps at FF (limit 61.0 ps); clock slew
at TT 46.1 ps; power on the workload at TT 67.45 mW; 85,636 cells in
12,237.7 um2 (59.7% of the core with the SRAMs); 29 of 30 mutants caught
(control logic 20 of 20); lines 99.7% and branches 99.4% covered. The
fourteenth route's FF port register skew miss on the writeback data's
branch (62.1 ps) does not recur: the latest port register at FF is
``u_load_queue/event_order_clear`` at +37.2 ps.

ECO round 1 at 850 MHz
----------------------

On sign-off's parasitics the round started at -38.0 ps (249 endpoints,
TNS -3,648 ps). Its first pass, one path an endpoint, is the whole swap loop
of the round up to 36c38e5, and it ended its 40 rounds with two
endpoints still failing::

    round_1: round 40: 2 endpoints under 2 ps, 2 cells swapped to SLVT
    round_1: after setup repair
    worst slack max -5.3
    tns max -8.6
    round_1: after setup repair, 2 setup and 0 hold endpoints fail

The second pass, on the ten worst paths into each endpoint left, met both
in 14 rounds, so no register was swapped::

    round_1: round 14: 1 endpoints under 2 ps, 1 cells swapped to SLVT
    round_1: after setup repair on ten paths an endpoint
    worst slack max 2.0
    round_1: after setup repair on ten paths an endpoint, 0 setup and 0 hold endpoints fail
    round_1: round 1 swapped 501 cells: 145 L to SL, 356 R to SL

The hold sessions then slowed one cell (LVT to RVT). The round touched
502 of 85,646 instances (0.586%, own count, Vt swaps only, against the
frozen database), the SLVT share is 0.824% (706 of 85,636 cells), and its
netlist is equal to the frozen synthesized one (``signoff run
signoff/lsu_850.toml --only equiv``).

Sign-off at 850 MHz
-------------------

``signoff run signoff/lsu_850.toml -j 8 --record`` on the round's database
(23 minutes, the lock compared)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 273 s
    PASS  slack        36 of 36 items passed, 294 s
    PASS  clocks       13 of 13 items passed, 1341 s
    OPEN  sdc          23 of 24 items passed, 1343 s
            fail uncertainty/func: clk setup: 0.0353 ns (above 0 and at least 0.0366) [open: the locked limits give clk a setup uncertainty of at least 36.6 ps, ...]
    figures: ... cell_area_um2=12238 wire_length_um=1.061e+06 power_mw=68.735 period_ns=1.1765 setup_slack_ns=0.002032 hold_slack_ns=0.000615 ... touched_pct=0.5862
    SIGNOFF OPEN lsu_850 (not signed off): 28 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS +2.0 ps (``u_store_pipe/bcast_offset[11]`` to
``u_load_queue/rob_violation_lq_index[2]``); hold as at 820 MHz, +0.6 ps
at the worst (FF, shift mode, ``scan_in[6]`` to
``u_store_queue/g_entry[5].data_q[75]``) and +4.4 ps in functional mode
at FF; frozen passes with no change to logic, ports, pins, outline,
placement or clock tree; static drop 1.45% on VDD (10.2 mV) and 1.18% on
VSS; port register skew 39.3 ps at SS against 58.8 ps; power on the
workload at TT 68.73 mW. The one open item is the setup uncertainty that
``signoff/pending`` lists: the locked limit holds 36.6 ps, 3% of the
820 MHz period, and the specification sets 3% of the period, 35.3 ps at
850 MHz.

``make signoff`` ended with exit status 0 at 15:04, after 4 h 31 min.
``--record`` wrote both rows of ``runs/signoff.csv``, which the repository
now keeps.

Not done
--------

No views of main's databases were built (``make views``), and neither
configuration was run with ``--release``. The 820 MHz run compared no
lock (above). Hold at FF in shift mode is +0.6 ps on one port path in
both revisions: the post-route FF shift session read the same figure,
under its 8 ps margin, and slowed no cell on it.
