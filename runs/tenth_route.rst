Tenth route: release 1.0 from one ``make signoff`` on a clean checkout
======================================================================

The tenth route is ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of 3074634, the commit whose README declares release 1.0, cloned
into a folder of its own with an empty ``build/`` and the locked limits
beside it, on a new machine of the same kind (15 cores, 48 GiB, Debian
13, OpenROAD 26Q2, ``signoff`` 1.6d). It started at 15:54 on Dec 22.
Against the ninth route (89bfd56, `ninth_route <ninth_route.rst>`_) the
release commit changes only the README: the RTL (c8e5dd5), every flow and
ECO script and setting, the constraints and both sign-off configurations
are the same, so this run is the release's own rebuild of the same
databases.

Reproduction
------------

Every figure below repeats the ninth route's. The global route gave
1,219,762 um and TNS -23.9 ps after its repair, the detailed route 0
violations with 1,032,625 um of wire and 1,056,133 vias (1 h 39 min at
twelve threads against 1 h 17 min on the ninth route's machine, peak
31.1 GB), and the layout picture of the final database is byte for byte
``ninth_route_final.png``, which the README keeps. ``--record`` wrote
``runs/signoff.csv`` and it came out unchanged.

Sign-off at 820 MHz
-------------------

The own checks pass on the final database (SLVT share 0.202%, 171 of
84,814 cells; 16 chains of 51 to 721 flops; pins, macros, floorplan and
signal layers), as do their self-tests, the scan shift simulation through
all 16 chains and its self-test.

``signoff run signoff/lsu.toml -j 8 --record`` (29 minutes, the lock
compared)::

    PASS  mutants      2 of 2 items passed, 1493 s
    PASS  exceptions   3 of 3 items passed, 1762 s
    PASS  clocks       13 of 13 items passed, 1762 s
    PASS  constrained  19 of 19 items passed, 1762 s
    PASS  sdc          24 of 24 items passed, 1764 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... cell_area_um2=12094 wire_length_um=1.0326e+06 power_mw=66.719 period_ns=1.2195 setup_slack_ns=0.00509 hold_slack_ns=0.001059 ...
    SIGNOFF PASS lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS +5.1 ps, hold +1.1 ps at FF (both modes), static drop 1.55%
(10.9 mV, the worse rail), core clock skew 71.9 ps, port register skew
47.7 ps, clock slew at TT 49.4 ps, power on the workload at TT 66.72 mW,
84,814 cells in 12,093.6 um2, 29/30 mutants caught (control logic 100%),
lines 99.7% and branches 99.4% covered. Mean clock arrivals at SS, TT and
FF: 442.2, 335.8 and 276.0 ps for ``clk``, 448.8, 337.8 and 276.2 ps for
``ring_clk``, 478.4, 361.7 and 295.8 ps for ``scan_clk`` in shift mode.

ECO round 1 at 850 MHz
----------------------

The round (``make eco-round`` inside ``make signoff``, 19:30 to 19:47 with
the GDS) repeats the ninth route's line for line: 388 setup endpoints
failing at the start, 21 rounds of swaps to 0 setup and 0 hold endpoints
failing, 376 cells swapped (115 L to SL, 261 R to SL), 3 L to R in the
hold step at FF in shift mode, which left one miss, and the late step at
FF in shift mode mending it with 1 SL to L::

    eco_touch: PASS 379 of 84824 instances touched, 0.447%, the limit is 4%
    check_vt_share: PASS SLVT share 0.644% of 84814 cells (546), 0.57% of 12093.6 um2 by area, the limit is 35%
    PASS  equiv        6 of 6 items passed, 34 s
    eco-round-checks: PASS

Sign-off at 850 MHz
-------------------

``signoff run signoff/lsu_850.toml -j 8 --record`` (26 minutes)::

    PASS  frozen       11 of 11 items passed, 251 s
    PASS  slack        36 of 36 items passed, 359 s
    PASS  ir           2 of 2 items passed, 827 s
    PASS  clocks       13 of 13 items passed, 1581 s
    OPEN  sdc          23 of 24 items passed, 1583 s
            fail uncertainty/func: clk setup: 0.0353 ns (above 0 and at least 0.0366) [open: ...]
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=67.976 period_ns=1.1765 setup_slack_ns=0.002 hold_slack_ns=0.001059 ... touched_pct=0.44686
    SIGNOFF OPEN lsu_850 (not signed off): 28 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS +2.0 ps, hold +1.1 ps at FF in both modes, the frozen items
(logic, ports, pins, pin order, outline, placement, clock tree, the grid's
M8 and M9) unchanged, static drop 1.61% (11.2 mV) with the workload at
850 MHz, power 67.98 mW, 0.447% of the instances touched. The one open
item is the locked limits' setup uncertainty, 36.6 ps in every
configuration against the specification's 3% of the 850 MHz period,
35.3 ps, which ``constraints/lsu_func_850.sdc`` keeps
(``signoff/pending``). ``make signoff`` ended at 20:14 with exit status 0
(4 h 20 min).

Release runs, views and the four-state check
--------------------------------------------

On the same build folder, each after its configuration's sign-off run and
with its own output folder:

- ``signoff run signoff/lsu.toml -j 5 --release --out
  build/signoff-release/lsu`` (19:33 to 20:09, beside the ECO round):
  ``SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``; the record check compared the run with
  ``runs/signoff.csv``.
- ``signoff run signoff/lsu_850.toml -j 8 --release --out
  build/signoff-release/lsu_850`` (20:15 to 20:39, after ``make signoff``)::

      FAIL  sdc          23 of 24 items passed, 1420 s
              fail uncertainty/func: clk setup: 0.0353 ns (above 0 and at least 0.0366) [open: the locked limits give clk a setup uncertainty of at least 36.6 ps, ...]
      SIGNOFF FAIL lsu_850 (not signed off): 29 passed; failed: sdc; not applicable: antenna, rebuilt, levels, faults

  The release bars fail the one pending item; every other item passes.

``make views`` (26 minutes, started once the 820 MHz database had its
GDS) and ``make views VIEWS_INPUT=build/eco/round_1
VIEWS_SDC=constraints/lsu_func_850.sdc VIEWS_OUTPUT=build/views/850``
(21 minutes, after ``make signoff``), the release commit's two commands,
built both revisions' views and read each back: the netlist check passes
(1,954 ports in the abstract and in the SS, TT and FF models; 2,003 pin
shapes; every loaded net annotated in each corner's parasitics), each
Liberty model's setup, hold and longest clock-to-output figures lie within
0.01 ps of the flat timing without derates at SS, TT and FF, and the
stand-alone constraints give the flat port slacks on all 3,896 ports to
within 0.001 ps, in both revisions (`views <views.rst>`_).

The four-state check (``make xcheck``, on the same checkout after the
command) passes, 22 of 22 control outputs known after reset.
