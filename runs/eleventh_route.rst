Eleventh route: hold margin for chip-level timing
=================================================

Release 1.0 meets hold by +1.1 ps at FF in both revisions. Chip-level
timing can read hold inside a block several picoseconds worse than the
block alone, because the block's clock port sees another slew and load at
the top, so that margin leaves the integrator almost nothing. The eleventh
route changes only the post-route hold sessions (effa508) and runs the
stages from the post-route repair on, on the tenth route's routed
database (``5_2_route.odb`` of 3074634, whose inputs effa508 leaves as
they are), through both revisions' sign-off.

Cause
-----

On the tenth route, every hold session at FF ended with paths under its
5 ps margin and no cell left to slow::

    post_route_hold: round 2: 24 endpoints under 5 ps, 0 cells slowed by one flavour
    post_route_hold: left under the margin: u_store_queue/g_entry[10].data_q[36]$_DFF_P_/SI at 1.1 ps
    post_route_hold: left under the margin: g_load_pipe[0].u_load_pipe/ls5_fwd_data[54]$_DFF_P_/D at 2.3 ps

Timing the tenth route's final database at FF in functional mode with
sign-off's parasitics showed 42 endpoints under 6 ps. Nearly all are
launched by ``g_load_pipe[0].u_load_pipe/ls4_fwd_data[*]``, LVT
``SDFHx1`` registers behind the forwarding clock gate. Their output reaches
``ls5_fwd_data`` through two RVT hold buffers and the next scan flop's
``SI`` directly, so the session had nothing on the data side to slow. The
same registers have 1,100 ps of setup slack at their outputs and over
600 ps at their data pins.

A probe on that database swapped the 98 launching registers of the paths
under 8 ps to RVT. Hold at FF in functional mode rose from +1.1 to
+7.6 ps, setup at SS stayed at +5.0 ps, and the least setup slack at SS on
any swapped register was 50.7 ps at a data pin and 96.9 ps at an output.

Fix
---

``flow/post_route_hold.tcl`` now slows the register that launches each
path still under the margin by one flavour, after the data cells, unless
setup needs that register. ``write_setup_critical`` lists registers whose
data pin has less than 60 ps of setup slack at SS, as well as every cell
whose output has. The margin of the hold sessions rises from 5 to 8 ps
(``POST_ROUTE_HOLD_MARGIN``, ``POST_ROUTE_SLOW_REGISTERS`` in
``flow/config.mk``). The ECO round runs the same hold sessions.

Post-route sessions
-------------------

+---------------------+-----------------+------------+-----------+-----------------+
| session             | under 8 ps at   | data cells | registers | worst after, ps |
|                     | the start       | slowed     | slowed    |                 |
+=====================+=================+============+===========+=================+
| FF, functional      | 117             | 9          | 105       | +5.9            |
+---------------------+-----------------+------------+-----------+-----------------+
| FF, shift           | 63              | 89         | 6         | +5.0            |
+---------------------+-----------------+------------+-----------+-----------------+
| SS, functional      | 1               | 0          | 1         |                 |
+---------------------+-----------------+------------+-----------+-----------------+
| SS shift, TT both,  | 1 or none       | 0          | 0         | +7.8 (TT shift) |
| FF functional again |                 |            |           |                 |
+---------------------+-----------------+------------+-----------+-----------------+

The SS session repeated the tenth route's swaps (165 cells to SLVT, setup
+5.3 ps in the session). What stays under 8 ps at FF is launched either
from a port (``dtlb_rsp2_ppn[31]`` to ``u_store_pipe/bcast_ppn[31]``, 5.0 ps
in shift mode) or by a register that setup needs
(``u_cache/u_tag_ctrl/track_count[0]`` to the ``SI`` of
``u_load_queue/g_entry[24].size[1]``, 5.9 ps).

Sign-off at 820 MHz
-------------------

``make signoff`` on that build folder (effa508, eight threads)::

    PASS  slack        36 of 36 items passed, 480 s
    PASS  ir           2 of 2 items passed, 1168 s
    PASS  drc          3 of 3 items passed, 1677 s
    figures: ... cell_area_um2=12094 wire_length_um=1.0326e+06 power_mw=66.717 period_ns=1.2195 setup_slack_ns=0.00509 hold_slack_ns=0.004964 ...
    SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

+-----------------------------------+---------------------+---------------------+
| figure                            | tenth route         | eleventh route      |
+===================================+=====================+=====================+
| setup at SS                       | +5.1 ps             | +5.1 ps             |
+-----------------------------------+---------------------+---------------------+
| hold at FF, functional            | +1.1 ps             | +5.9 ps             |
+-----------------------------------+---------------------+---------------------+
| hold at FF, shift                 | +1.1 ps             | +5.0 ps             |
+-----------------------------------+---------------------+---------------------+
| hold at TT, functional and shift  |                     | +10.6 ps, +7.8 ps   |
+-----------------------------------+---------------------+---------------------+
| hold at SS, functional and shift  |                     | +13.8 ps, +8.9 ps   |
+-----------------------------------+---------------------+---------------------+
| SLVT cells                        | 171 (0.202%)        | 165 (0.195%)        |
+-----------------------------------+---------------------+---------------------+
| power on the workload at TT       | 66.72 mW            | 66.72 mW            |
+-----------------------------------+---------------------+---------------------+
| static drop, worse rail           | 1.55%               | 1.55% (VSS, 10.9 mV)|
+-----------------------------------+---------------------+---------------------+

The own checks, their self-tests and the scan shift simulation through all
16 chains pass on the final database. Cell area and wire length are
those of the tenth route, since a Vt swap keeps every shape outside the
implant layers, and the layout picture of the final database
(``scripts/layout_picture.py`` at 600 pixels) is byte for byte
``ninth_route_final.png``.

ECO round 1 and sign-off at 850 MHz
-----------------------------------

The round started from 388 endpoints failing setup at 850 MHz (WNS
-36.4 ps), as on the tenth route, and swapped 376 cells to SLVT (115 from
LVT, 261 from RVT). Its hold sessions found nothing to slow except one
cell at FF in shift mode (SL to L in the late step)::

    eco_touch: PASS 376 of 84824 instances touched, 0.443%, the limit is 4%
    check_vt_share: PASS SLVT share 0.637% of 84814 cells (540), 0.56% of 12093.6 um2 by area, the limit is 35%

``signoff run signoff/lsu_850.toml``::

    PASS  frozen       11 of 11 items passed, 335 s
    PASS  slack        36 of 36 items passed, 526 s
    OPEN  sdc          23 of 24 items passed, 1969 s
            fail uncertainty/func: clk setup: 0.0353 ns (above 0 and at least 0.0366) [open: ...]
    figures: ... power_mw=67.974 period_ns=1.1765 setup_slack_ns=0.002 hold_slack_ns=0.00457 ... touched_pct=0.44332
    SIGNOFF OPEN lsu_850 (not signed off): 29 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults

Setup at SS is +2.0 ps, hold at FF +5.9 ps in functional mode and +4.6 ps
in shift mode (``sd_sq_index[2]`` to ``u_store_queue/entry_data_valid[1]``,
a port path), against +1.1 ps on the tenth route. The static drop is 1.61%
(VSS, 11.2 mV). The one open item is still the locked setup uncertainty
(``signoff/pending``).

The round's own FF session in functional mode read +1.7 ps on
``u_store_queue/entry_data_valid[1]``, a path from the port
``sd_sq_index[2]``, where sign-off's worst functional endpoint at FF is
another at +5.9 ps. A probe session with sign-off's parasitics of the
820 MHz run read +5.6 ps on that path. The difference lies in how the
round's session times the port budgets and was not followed further.

Clean checkout
--------------

A clean checkout of effa508, with an empty ``build/`` and the locked
limits beside it, ran ``make signoff SIGNOFF_FLAGS=--record`` from 22:07.
Its detailed router was killed by the kernel for memory at 90% of its
first pass, with the sign-off of the run above beside it on 48 GB
(router at 24 GB)::

    Completing 90% with 15309 violations.
    Killed
    make[1]: *** [.../flow/flow.mk:153: .../5_2_route.odb] Error 137

The same command, started again in that checkout at 23:54, went on from
the global route's database and ran alone. The detailed route took
1 h 48 min at twelve threads (peak 31.1 GB) and ended with 0 violations,
1,032,625 um of wire and 1,056,133 vias, as on the tenth route. Every
post-route session printed the lines of the run above, and the sign-off
repeated its figures::

    figures: ... power_mw=66.717 period_ns=1.2195 setup_slack_ns=0.00509 hold_slack_ns=0.004964 ...
    SIGNOFF PASS lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    eco_touch: PASS 376 of 84824 instances touched, 0.443%, the limit is 4%
    check_vt_share: PASS SLVT share 0.637% of 84814 cells (540), 0.56% of 12093.6 um2 by area, the limit is 35%
    figures: ... power_mw=67.974 period_ns=1.1765 setup_slack_ns=0.002 hold_slack_ns=0.00457 ... touched_pct=0.443323
    SIGNOFF OPEN lsu_850 (not signed off): 28 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` ended at 03:05 with the 850 MHz run open on the pending
setup uncertainty only.
``--record`` wrote ``runs/signoff.csv`` with the new hold slack and
power of both configurations.

What was not run
----------------

Neither revision's views were built from these databases, and no
``--release`` run was made on them. Release 1.0 (3074634) stays the
release, with its views.
