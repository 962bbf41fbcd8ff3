Thirteenth route: the invalidation credit mend laid out on the signed-off outline
=================================================================================

The thirteenth route is ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of 3c0ae2a, cloned into a folder of its own with an empty
``build/`` and the locked limits beside it (15 cores, 48 GiB, Debian 13,
OpenROAD 26Q2, ``signoff`` 1.6d), started at 22:03 on Dec 23 and ended at
02:07 on Dec 24 (4 h 04 min). Its RTL is the miss unit of 205ac01, which
bounds every invalidation credit to 64 cycles, on the rest of c8e5dd5. The
checkout was moved to 9359210 before its sign-off runs started, so the
bench that they ran holds ``test=invalidation_bound`` and
``test=invalidation_storm``; that commit changes only the testbench and the
documents. ``make signoff`` now also runs ``xcheck`` and its self-test.

The RTL of this route is not the RTL of main. c4c9939 changed the miss unit
again, because a flood of invalidations with both credits in use starved
installs and claims on this RTL (``test=invalidation_flood``), so this
route is a record of the flow on a changed netlist, and no database of
c4c9939 exists yet.

Outline and pins
----------------

The new netlist has 93 um2 more cells and 12 more flops, which would have
grown the core to 241.758 x 186.030 um and moved every pin. The floorplan
now keeps release 1.1's core and replays its pin table (``flow/pins.tsv``,
written by ``make pin-table`` from a clean checkout of b0492b8)::

    floorplan: core 241.758 x 186.030 um, 44974 um2, aspect 1.300, about 6561 taps and end caps
    floorplan: core kept at 241.218 x 185.760 um, 44809 um2, 56.21% utilization
    pin_place: 1954 pins from .../flow/pins.tsv

The new 2_floorplan.odb equals release 1.1's in die, rows, the ten macro
placements, all 2,003 pin shapes and all 62,207 power grid shapes
(compared shape by shape). The own floorplan check reads 56.19%
utilization at the start of placement.

Route
-----

+--------------------------+----------------+-----------------+
| Figure                   | This route     | Release 1.1     |
+==========================+================+=================+
| global route WNS / TNS   | -6.9 / -10.3 ps| -17.4 / -23.9 ps|
+--------------------------+----------------+-----------------+
| global route overflow    | 0              | 0               |
+--------------------------+----------------+-----------------+
| detailed route           | 0 violations,  | 0 violations,   |
|                          | 1 h 39 min     | 2 h 05 min      |
+--------------------------+----------------+-----------------+
| wire, vias               | 1,038,425 um,  | 1,032,625 um,   |
|                          | 1,065,100      | 1,056,133       |
+--------------------------+----------------+-----------------+
| cells, cell area         | 85,295,        | 84,814,         |
|                          | 12,130.7 um2   | 12,093.6 um2    |
+--------------------------+----------------+-----------------+
| SLVT share (own check)   | 0.259% (221)   | 0.195% (165)    |
+--------------------------+----------------+-----------------+

The post-route stage's SS session swapped 215 cells to SLVT and ended
with no setup endpoint under its 5 ps margin in its own view. The layout
picture is ``thirteenth_route_final.png``.

Sign-off at 820 MHz
-------------------

The own checks, their self-tests, the scan shift simulation through all 16
chains and its self-test, ``xcheck`` (22 control outputs known) and its
self-test pass. ``signoff run signoff/lsu.toml -j 8 --record`` fails on
setup only::

    FAIL  slack        35 of 36 items passed, 299 s
            fail setup/func/SS: -0.014379 ns (at least 0), rob_flush_lq_index[4] to u_load_queue/event_order_clear$_SDFF_PN0_/D; 3 of 23454 endpoints miss, by 0.02817 ns in all
    figures: ... synth_cells=75514 ... cell_area_um2=12131 wire_length_um=1.0384e+06 power_mw=66.461 period_ns=1.2195 setup_slack_ns=-0.014379 hold_slack_ns=0.000655 ...
    SIGNOFF FAIL lsu (not signed off): 27 passed; failed: slack; ...

The failing paths run from the reorder buffer's flush index through the
load queue's order-clear event logic (eight cells, all LVT) into a
register whose clock arrives 58 ps before the port budget's reference
register. The post-route stage listed that register among those with less
than 60 ps of slack but did not see it under 5 ps. A session of the flow's
own helpers on the final database with sign-off's parasitics reported no
path to that pin, so the stage and sign-off do not time this endpoint
alike; the cause was not found in this session. Hold at FF is +0.7 ps.

ECO round 1 at 850 MHz
----------------------

The round's database passes every check but the pending sdc item::

    figures: ... power_mw=67.711 period_ns=1.1765 setup_slack_ns=0.002075 hold_slack_ns=0.000655 ... touched_pct=0.42206
    SIGNOFF OPEN lsu_850 (not signed off): 28 passed; open: sdc; ...

Setup +2.1 ps, hold +0.7 ps, 0.422% of instances touched. ``make signoff``
ended with ``make signoff: FAIL in signoff`` for the 820 MHz item.

``--record`` wrote the route's figures into the clone's
``runs/signoff.csv``. That file was not carried into the repository, which
keeps release 1.1's figures. ``make views-820`` built this database's
views and read them back with every check passing (01:12 to 01:35); they
were not kept.

Cause of the setup miss
-----------------------

Read afterwards from this route's logs (``5_3_*.log``). The SS session
that opens the post-route stage ended with no setup endpoint under 5 ps.
The FF shift-mode hold session that follows it had one endpoint left at
-2.3 ps after slowing its data cells and launching registers, and its
clock buffer step swapped the six buffers above that register to SLVT,
from the root of the register tree down::

    post_route_hold: 1 endpoints miss hold; 6 clock buffers above their registers swapped to SLVT: clkbuf_leaf_4_core_clk_regs wire15421 clkbuf_3_1_0_core_clk_regs clkbuf_2_0_0_core_clk_regs clkbuf_1_0_0_core_clk_regs clkbuf_0_core_clk_regs

The first five lie above the failing register as well (sign-off's path
runs ``clkbuf_0_core_clk_regs``, ``clkbuf_1_0_0``, ``clkbuf_2_0_0``,
``clkbuf_3_1_0``, ``wire15421``, then ``clkbuf_leaf_8_core_clk_regs``), and
the root clocks every register of the register tree. Its clock came earlier at SS too, against a port budget that
counts from the mean arrival. The SS functional hold session, next in
line, saw the miss but repaired only hold::

    post_route_hold: start, 3 setup and 1 hold endpoints fail
    worst slack max -12.8

The session above that reported no path to the failing pin had been
started with ``ASAP7_USE_VT`` in the environment, which the flow's
``config.mk`` overrides, so it read no SLVT Liberty and left every path
through an SLVT cell untimed; that session's result does not stand.

The mend (3e5acce) has the SS functional hold session repair setup by Vt
swap as well, after its hold work, and list the cells that setup then
needs, which the later sessions keep at their flavour. Replayed on this
route's ``5_3_hold_fast_shift.odb`` with the SLVT Liberty loaded, the
session reads -12.8 ps at the start and ends at +5.0 ps with 16 cells
swapped to SLVT (11 from LVT, 5 from RVT). The later sessions of the
stage and the sign-off were not replayed on this database.

Not done
--------

No database of c4c9939 was built, so the current RTL has no layout, no
sign-off and no 850 MHz round on this route.
