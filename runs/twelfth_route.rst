Twelfth route: release 1.1 from one ``make signoff`` on a clean checkout
========================================================================

The twelfth route is ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of b0492b8, the commit whose README declares release 1.1, cloned
into a folder of its own with an empty ``build/`` and the locked limits
beside it (15 cores, 48 GiB, Debian 13, OpenROAD 26Q2, ``signoff`` 1.6d).
It started at 03:48 on Dec 23. Against effa508, whose hold sessions the
`eleventh_route <eleventh_route.rst>`_ introduced and rebuilt from a clean
checkout, the release commit changes only documents: the RTL (c8e5dd5),
every flow and ECO script and setting, the constraints and both sign-off
configurations are the same, so this run is the release's own rebuild of
the eleventh route's databases.

Reproduction
------------

The global route gave WNS -17.4 ps and TNS -23.9 ps after its repair, as
on the tenth and eleventh routes. The detailed route ended with 0
violations, 1,032,625 um of wire and 1,056,133 vias, after 2 h 05 min at
twelve threads (peak 31.1 GB), alone on the machine. Each post-route
session printed the same slack and repair lines as the eleventh route's
clean checkout (compared line by line), and the layout picture of the
final database (``scripts/layout_picture.py`` at 600 pixels) is byte for
byte ``ninth_route_final.png``, which the README keeps.

Sign-off at 820 MHz
-------------------

The own checks pass on the final database (SLVT share 0.195%, 165 of
84,814 cells; 16 chains of 51 to 721 flops; pins, macros, floorplan and
signal layers), as do their self-tests, the scan shift simulation through
all 16 chains and its self-test.

``signoff run signoff/lsu.toml -j 8 --record`` (29 minutes, the lock
compared)::

    PASS  mutants      2 of 2 items passed, 1660 s
            note: survivor 11 (all): rtl/lsu_event_counters.sv:38: u_event_counters.increment[0] stuck at 1 in ...
    PASS  exceptions   3 of 3 items passed, 1758 s
    PASS  clocks       13 of 13 items passed, 1759 s
    PASS  sdc          24 of 24 items passed, 1761 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... cell_area_um2=12094 wire_length_um=1.0326e+06 power_mw=66.717 period_ns=1.2195 setup_slack_ns=0.00509 hold_slack_ns=0.004964 ...
    SIGNOFF PASS lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS +5.1 ps; hold +5.9 ps at FF in functional mode and +5.0 ps in
shift mode (the port path ``dtlb_rsp2_ppn[31]`` to
``u_store_pipe/bcast_ppn[31]``), +10.6 and +7.8 ps at TT, +13.8 and
+8.9 ps at SS; static drop 1.55% (10.9 mV, the worse rail); core clock
skew 71.9 ps, port register skew 47.7 ps, clock slew at TT 49.4 ps; power
on the workload at TT 66.72 mW; 84,814 cells in 12,093.6 um2; 29/30
mutants caught (control logic 100%); lines 99.7% and branches 99.4%
covered. ``--record`` left ``runs/signoff.csv`` unchanged, since the
eleventh route's clean checkout had written the same figures.

Mean clock arrivals at SS, TT and FF: 442.2, 335.8 and 276.0 ps for
``clk``, 462.0, 345.4 and 279.8 ps for ``ring_clk``, 478.5, 361.8 and
295.8 ps for ``scan_clk`` in shift mode. Against release 1.0, ``ring_clk``
arrives 13.2 ps later at SS (448.8 ps there). On the tenth route the SS
session in shift mode mended one hold miss by swapping six ``ring_clk``
buffers above their registers (``clkbuf_0_ring_clock``,
``clkbuf_2_1__f_ring_clock`` and four of ``u_ring_clock_mux``'s delay
buffers) to SLVT::

    post_route_hold: 1 endpoints miss hold; 6 clock buffers above their registers swapped to SLVT: ...
    post_route_hold: the slow session swapped 6 cells: 6 L to SL

Since effa508 the FF sessions before it have already lifted that path
above its margin, so the session swaps nothing and those buffers stay LVT
(``the slow session swapped 0 cells``). The ``ring_clk`` port budgets
count from that mean, so the port figures follow it. In the two releases'
820 MHz final netlists (``6_final.v``) the same 84,814 cells stand under
the same names, and 188 of them differ in Vt flavour.

ECO round 1 at 850 MHz
----------------------

The round (``make eco-round`` inside ``make signoff``, 08:04 to 08:20
with the GDS) printed the eleventh route's lines (compared line by line,
the build folder's path aside): 388 setup endpoints failing at the start,
21 rounds of swaps to 0 setup and 0 hold endpoints failing, 376 cells
swapped (115 L to SL, 261 R to SL)::

    round_1: round 1 swapped 376 cells: 115 L to SL, 261 R to SL
    eco_touch: PASS 376 of 84824 instances touched, 0.443%, the limit is 4%
    check_vt_share: PASS SLVT share 0.637% of 84814 cells (540), 0.56% of 12093.6 um2 by area, the limit is 35%
    eco-round-checks: PASS

Sign-off at 850 MHz
-------------------

``signoff run signoff/lsu_850.toml -j 8 --record`` (28 minutes)::

    PASS  frozen       11 of 11 items passed, 254 s
    PASS  slack        36 of 36 items passed, 287 s
    PASS  ir           2 of 2 items passed, 1174 s
    PASS  clocks       13 of 13 items passed, 1709 s
    OPEN  sdc          23 of 24 items passed, 1710 s
            fail uncertainty/func: clk setup: 0.0353 ns (above 0 and at least 0.0366) [open: ...]
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=67.974 period_ns=1.1765 setup_slack_ns=0.002 hold_slack_ns=0.00457 ... touched_pct=0.443323
    SIGNOFF OPEN lsu_850 (not signed off): 28 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS +2.0 ps; hold at FF +5.9 ps in functional mode and +4.6 ps in
shift mode, +10.6 and +7.8 ps at TT, +13.8 and +8.9 ps at SS; the frozen
items (logic, ports, pins, pin order, outline, placement, clock tree, the
grid's M8 and M9) unchanged; static drop 1.61% (11.2 mV) with the
workload at 850 MHz; power 67.97 mW; 0.443% of the instances touched. The
one open item is the locked limits' setup uncertainty, 36.6 ps in every
configuration against the specification's 3% of the 850 MHz period,
35.3 ps, which ``constraints/lsu_func_850.sdc`` keeps
(``signoff/pending``). ``make signoff`` ended at 08:49 with exit status 0
(5 h 00 min), and the checkout stayed clean: ``--record`` wrote the same
``runs/signoff.csv``.

Release runs, views and the four-state check
--------------------------------------------

On the same build folder, each after its configuration's sign-off run and
with its own output folder:

- ``signoff run signoff/lsu.toml -j 5 --release --out
  build/signoff-release/lsu`` (08:04 to 08:41, beside the ECO round and
  the 850 MHz sign-off): ``SIGNOFF PASS lsu: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults``; the record check compared
  the run's 17 figures with ``runs/signoff.csv``.
- ``signoff run signoff/lsu_850.toml -j 8 --release --out
  build/signoff-release/lsu_850`` (08:49 to 09:17, after ``make signoff``)::

      FAIL  sdc          23 of 24 items passed, 1676 s
              fail uncertainty/func: clk setup: 0.0353 ns (above 0 and at least 0.0366) [open: the locked limits give clk a setup uncertainty of at least 36.6 ps, ...]
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF FAIL lsu_850 (not signed off): 29 passed; failed: sdc; not applicable: antenna, rebuilt, levels, faults

  The release bars fail the one pending item; every other item passes.

``make views-820`` (07:29 to 07:57, started once the 820 MHz database had
its GDS, beside the sign-off run) built the 820 MHz set and read it back::

    check_netlist: 2003 pin shapes in the abstract, 2003 in the database
    check_netlist: SS: 0 loaded nets unannotated, 0 in part, 811 drivers without a load
    check_netlist: PASS
    check_constraints: PASS at SS, constraints SS: 3896 port slacks compared, largest difference 0.0010 ps
    check_model: PASS at SS
    check_constraints: PASS at TT, constraints TT: 3896 port slacks compared, largest difference 0.0010 ps
    check_model: PASS at TT
    check_constraints: PASS at FF, constraints FF: 3896 port slacks compared, largest difference 0.0005 ps
    check_model: PASS at FF

``make views-850`` (08:24 to 09:00, beside the 850 MHz sign-off and the
release runs) built the 850 MHz set from ``build/eco/round_1`` and gave
the same lines, 0.0010 ps at SS and TT and 0.0005 ps at FF. In both sets,
setup, hold and the longest clock-to-output of the Liberty models lie
within 0.01 ps of the flat timing without derates at every corner, and the
shortest clock-to-output differs by up to 362.3 ps at SS
(``l2_wb_data[99]``), as on release 1.0 (`views <views.rst>`_).

The four-state check (``make xcheck``, on the same checkout after the
command) passes, 22 of 22 control outputs known after reset.
