Ninth route: both revisions from one ``make signoff`` on a clean checkout
=========================================================================

The ninth route is ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of 89bfd56, cloned into a folder of its own with an empty
``build/`` and the locked limits beside it, on a new machine of the same
kind (15 cores, 48 GiB). It ran from 09:51 to 13:22 on Dec 22 (3 h 31
min) and ended with exit status 0. Against the eighth route (0a66bcb,
`eighth_route <eighth_route.rst>`_) it changes only the ECO round's
make rules: the hold sessions' clock buffer step is off in a round, and
two late hold steps at FF mend what is left with a 20 ps setup reserve.
No flow script or setting differs, so the 820 MHz database is the eighth
route's, rebuilt.

Reproduction
------------

Every figure that the flow prints up to the final database repeats the
eighth route's: the global route's 1,219,762 um and no overflow, the
124 slew violations and 208 buffers of its first repair, -17.4 ps (TNS
-23.9 ps) and hold +9.8 ps after it, the detailed route's 0 violations
after eight passes (1 h 17 min at twelve threads, peak 31.1 GB) with
1,032,625 um of wire and 1,056,133 vias, and the post-route stage's
lines (111 setup endpoints at the start, 165 swaps in the SS session,
the same five port registers left up to +50.8 ps after the mean). The
layout picture of the final database is byte for byte the eighth
route's, and so is every sign-off figure at 820 MHz below.

.. image:: ninth_route_final.png

Sign-off at 820 MHz
-------------------

The own checks pass on the final database (SLVT share 0.202%, 171 of
84,814 cells; 16 chains of 51 to 721 flops; pins, macros, floorplan and
signal layers), as do their self-tests, the scan shift simulation through
all 16 chains and its self-test. The four-state check (``make xcheck``,
run on the same checkout after the command) passes with 22 of 22 control
outputs known after reset.

``signoff run signoff/lsu.toml -j 8 --record`` (24 minutes, with the lock
compared this time)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 241 s
    PASS  ir           2 of 2 items passed, 1032 s
    PASS  drc          3 of 3 items passed, 1275 s
    PASS  clocks       13 of 13 items passed, 1432 s
    PASS  sdc          24 of 24 items passed, 1434 s
    figures: ... cell_area_um2=12094 wire_length_um=1.0326e+06 power_mw=66.719 period_ns=1.2195 setup_slack_ns=0.00509 hold_slack_ns=0.001059 ...
    SIGNOFF PASS lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS +5.1 ps, hold +1.1 ps at FF, static drop 1.55% (10.9 mV,
the worse rail), core clock skew 71.9 ps, port register skew 47.7 ps,
clock slew at TT 49.4 ps, power on the workload at TT 66.72 mW, 84,814
cells in 12,093.6 um2. Mean clock arrivals at SS, TT and FF: 442.2,
335.8 and 276.0 ps for ``clk``, 448.8, 337.8 and 276.2 ps for
``ring_clk``, 478.4, 361.7 and 295.8 ps for ``scan_clk`` in shift mode.

ECO round 1 at 850 MHz
----------------------

The round (``make eco-round`` inside ``make signoff``) took 14 minutes
with its checks::

    round_1: start, 388 setup and 0 hold endpoints fail
    round_1: round 1: 415 endpoints under 2 ps, 201 cells swapped to SLVT
    round_1: round 21: 1 endpoints under 2 ps, 1 cells swapped to SLVT
    round_1: after setup repair, 0 setup and 0 hold endpoints fail
    round_1: 12073 cells have less than 60 ps of setup slack at SS
    round_1: 3338 cells have less than 20 ps of setup slack at SS
    round_1: round 1 swapped 376 cells: 115 L to SL, 261 R to SL

The hold steps: the first at FF (functional) found 25 endpoints under
5 ps and nothing it could slow; at FF in shift mode 3 cells went LVT to
RVT and one miss stayed, the probe's -1.4 ps at
``u_store_queue/entry_data_valid[1]/D``; the SS and TT steps swapped
nothing. The late step at FF in shift mode then mended it::

    post_route_hold: start, 0 setup and 1 hold endpoints fail
    post_route_hold: 3338 cells stay at their flavour for setup at SS
    post_route_hold: round 1: 1 endpoints under 1 ps, 1 cells slowed by one flavour
    post_route_hold: the fast session swapped 1 cells: 1 SL to L

and its checks::

    eco_touch: PASS 379 of 84824 instances touched, 0.447%, the limit is 4%
    check_vt_share: PASS SLVT share 0.644% of 84814 cells (546), 0.57% of 12093.6 um2 by area, the limit is 35%
    PASS  equiv        6 of 6 items passed, 34 s
    eco-round-checks: PASS

Sign-off at 850 MHz
-------------------

``signoff run signoff/lsu_850.toml -j 8 --record`` (19 minutes)::

    PASS  frozen       11 of 11 items passed, 237 s
    PASS  slack        36 of 36 items passed, 185 s
    PASS  ir           2 of 2 items passed, 807 s
    PASS  clocks       13 of 13 items passed, 1043 s
    OPEN  sdc          23 of 24 items passed
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=67.976 period_ns=1.1765 setup_slack_ns=0.002 hold_slack_ns=0.001059 ... touched_pct=0.44686
    SIGNOFF OPEN lsu_850 (not signed off): 28 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults, record

Every item passes but the pending setup uncertainty of the locked limits
(``signoff/pending``): setup at SS +2.0 ps, hold +1.1 ps at FF in both
modes, the frozen clock tree and outline unchanged, static drop 1.61%
(11.2 mV) with the workload at 850 MHz, power 67.98 mW, 0.447% of the
instances touched. The eighth route's failure of frozen (6 clock tree
changes) and slack (-13.9 ps setup, -7.06 ps hold) is gone.

``runs/signoff.csv`` holds both runs' figures, as ``--record`` wrote them.

Release runs and views
----------------------

On the same build folder after ``make signoff``, run side by side at six
cores each, with their own output folders:

- ``signoff run signoff/lsu.toml -j 6 --release --out
  build/signoff-release/lsu``: ``SIGNOFF PASS lsu: 29 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults``; the record
  check compared the run with the figures just written.
- ``signoff run signoff/lsu_850.toml -j 6 --release --out
  build/signoff-release/lsu_850``::

      FAIL  sdc          23 of 24 items passed, 1500 s
              fail uncertainty/func: clk setup: 0.0353 ns (above 0 and at least 0.0366) [open: the locked limits give clk a setup uncertainty of at least 36.6 ps, ...]
      SIGNOFF FAIL lsu_850 (not signed off): 29 passed; failed: sdc; not applicable: antenna, rebuilt, levels, faults

  The release bars fail the one pending item; every other item passes.

``make views`` built the 820 MHz revision's views from the final database
and read them back: the netlist check passes, the Liberty model matches the
flat port timing at SS, TT and FF, and the stand-alone constraints give the
flat port slacks on all 3,896 ports to within 0.001 ps. The 850 MHz
revision's views (``make views VIEWS_INPUT=build/eco/round_1
VIEWS_SDC=constraints/lsu_func_850.sdc VIEWS_OUTPUT=build/views/850``)
were not built on this database; the seventh route's were
(`views <views.rst>`_).

The four-state check (``make xcheck``) passes, 22 of 22 control outputs
known after reset.
