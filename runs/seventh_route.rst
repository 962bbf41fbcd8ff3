Seventh route: the rail stacks before the global route
======================================================

The seventh route is the sixth route's placement and clock tree routed again
on a power grid that has the seven rail stacks under the tag banks
(`rail_stacks <rail_stacks.rst>`_). It is the first route of flow c49f448,
where ``flow/power_patch.py`` runs as the stage that writes ``4_cts.odb``,
after the tree and the shift-mode hold repair and before the global route.
The detailed route runs on twelve threads, fixed, since it runs alone.

Inputs
------

The stages up to the tree were not run again: their scripts and inputs are
the sixth route's. Two checks stand behind that.

- The tree stage of the sixth route named 1,168 new clock nets after their
  buffers. The stage now names them with ``_net`` appended (c820d0f), so
  ``flow/name_nets.tcl`` gave the sixth route's ``4_1_cts.odb`` and
  ``4_cts.odb`` those names (``name_nets: 1168 nets renamed``), and these
  became ``4_1_cts.odb`` and ``4_2_shift_hold.odb``.
- The tree stage and the shift-mode hold stage were then run again from the
  sixth route's ``3_place.odb`` with the scripts of c49f448 in a folder of
  their own (23 minutes). Every instance's name, master, location,
  orientation and placement status, and every net's name, type and pins,
  are the same in both databases (176,477 lines of a listing each, no line
  differs), and the stages' reports (``cts_hold_buffers.txt``,
  ``scan_reorder.txt``, ``scan_chains.txt``) are byte for byte the same.
  The database files differ in their bytes, since a renamed net moves in
  the name tables.

The stack stage on ``4_2_shift_hold.odb``::

    crossings without a stack: 7
    added VDD stack at (153.852, 139.050), strap lengthened by 0.005 um; nets within 0.06 um: none
    ...
    added VDD stack at (89.052, 139.050), strap lengthened by 0.005 um; nets within 0.06 um: none
    stacks added: 7; signal nets whose wires were taken off: 0

Global route
------------

The global route took 15 minutes with no overflow on any layer (34.15% of
the resources, 1,219,762 um). Its timing repair went from -104.2 ps (TNS
-14,025 ps) to -17.4 ps (TNS -23.5 ps) at SS, with hold at FF +9.7 ps. The
sixth route had -17.5 ps (TNS -26.4 ps) and +1.1 ps at the same point.

Detailed route
--------------

The detailed route (twelve threads) converged in seven passes and 1 h 28
min, with a peak of 31.1 GB, against 2 h 57 min and 30.1 GB at eight
threads for the sixth route. The peak follows the passes' batches of
regions rather than the thread count.

+------+------------+---------+
| Pass | Violations | Time    |
+======+============+=========+
| 0    | 26,339     | 20 min  |
+------+------------+---------+
| 1    | 3,775      | 27 min  |
+------+------------+---------+
| 2    | 2,504      | 18 min  |
+------+------------+---------+
| 3    | 71         | 9 min   |
+------+------------+---------+
| 4    | 7          | 6 min   |
+------+------------+---------+
| 5    | 7          | 2 min   |
+------+------------+---------+
| 6    | 0          | 5 min   |
+------+------------+---------+

The route holds 1,032,913 um of wire and 1,055,204 vias.

Post-route repair
-----------------

The post-route stage (flow c49f448, the same as 008ef94 for this stage) ran
on sign-off's parasitics of ``5_2_route.odb`` in 11 minutes::

    post_route: start, 75 setup and 0 hold endpoints fail
    post_route: port skew round 1: mean 477.4 ps over 10819 registers, 44 port registers more than 45.0 ps after it, the latest +68.3 ps
    post_route: port skew round 1: 39 clock cells swapped to SLVT
    post_route: port skew round 2: mean 476.6 ps over 10819 registers, 6 port registers more than 45.0 ps after it, the latest +50.4 ps
    post_route: port skew round 2: 6 clock cells swapped to SLVT
    post_route: port skew round 3: mean 476.6 ps over 10819 registers, 4 port registers more than 45.0 ps after it, the latest +50.4 ps
    post_route: slew repair swapped 32 drivers to SLVT; 0 drivers had no faster flavour:
    post_route: round 6: 1 endpoints under 5 ps, 1 cells swapped to SLVT
    post_route: the SS session swapped 193 cells: 98 R to SL, 95 L to SL

Setup at SS went from -63.5 ps to +5.0 ps by the session's timing. The four
port registers left over 45 ps, three of them in ``g_entry[17]``, sit
under clock cells that also clock registers before the mean. The hold
sessions swapped 1 cell from LVT to RVT (FF, functional), 35 cells from
LVT to RVT (FF, shift) and six clock buffers from LVT to SLVT (SS, shift),
and found nothing to repair at TT.

Sign-off at 820 MHz
-------------------

The finish and the GDS took 5 minutes. On the final database the own checks
pass (SLVT share 0.235%, 199 of 84,675 cells), and so does the scan shift
simulation through all 16 chains (``make own-checks``, ``make
scan-shift``). The four-state check (``make xcheck``) passes with 22 of 22
control outputs known after reset.

The first ``signoff run signoff/lsu.toml -j 8 --record`` (dcfc7e6, 21
minutes) ended ``SIGNOFF FAIL lsu (not signed off): 27 passed; failed:
electrical``. The drop passed, and the pending row for it had been taken
out before the run. The electrical check failed on three input pins at SS::

    fail slew/func/SS: 3 pins over; worst u_cache/u_data_ctrl/_08316_/B 0.3368 ns (at most 0.32), u_load_queue/place12895/A 0.3212 ns (at most 0.32)

The third pin is ``place12892/A`` at 320.6 ps. Read in a session with
sign-off's SS parasitics, the first net is driven by an OR3x1
(``u_cache/u_data_ctrl/_08315_``, at x 221 um) through 99 um of wire
(28.4 fF) to its one load at x 122 um. The other two pins are loads of
``line_search_line[25]``, which an INVx2 (``u_cache/u_miss_unit/_07169_``)
drives through 133 um (39.6 fF) to four loads. Both drivers were already
SLVT, swapped by the post-route slew step. A stronger cell or a buffer
changes the cell's outline and pins, so it needs the router, and the
router did not converge on a routed database read back from disk
(`rail_stacks <rail_stacks.rst>`_). The sixth route, on the same placement,
passed this check; the detour of these two nets is the route's. The misses
stand in ``signoff/pending``.

With the rows in place, the same command ran again (21 minutes) and renewed
``runs/signoff.csv``::

    OPEN  electrical   11 of 13 items passed, 286 s
    PASS  slack        36 of 36 items passed, 290 s
    PASS  power        4 of 4 items passed, 615 s
    PASS  ir           2 of 2 items passed, 820 s
    PASS  routing      6 of 6 items passed, 1089 s
    PASS  drc          3 of 3 items passed, 1185 s
    PASS  mutants      2 of 2 items passed, 1185 s
    PASS  clocks       13 of 13 items passed, 1240 s
    SIGNOFF OPEN lsu (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

+----------------------------------+----------------------+----------------------+
| Figure                           | sixth route, 008ef94 | seventh route,       |
|                                  |                      | c49f448              |
+==================================+======================+======================+
| Static drop, VDD                 | 3.60%                | 1.53%                |
+----------------------------------+----------------------+----------------------+
| Static drop, VSS                 | passes               | 1.55%                |
+----------------------------------+----------------------+----------------------+
| Setup at SS                      | +5.0 ps              | +5.0 ps              |
+----------------------------------+----------------------+----------------------+
| Hold, worst corner and mode      | +2.0 ps              | +0.9 ps (FF)         |
+----------------------------------+----------------------+----------------------+
| Port skew SS / TT / FF           | 44.9 / 40.3 / 39.7 ps| 47.3 / 43.6 / 45.7 ps|
+----------------------------------+----------------------+----------------------+
| Core clock skew                  | 66.2 ps              | 70.2 ps              |
+----------------------------------+----------------------+----------------------+
| Clock slew at TT                 | 40.3 ps              | 52.8 ps              |
+----------------------------------+----------------------+----------------------+
| Power on the workload at TT      | 66.72 mW             | 66.71 mW             |
+----------------------------------+----------------------+----------------------+
| Wire length                      | 1,034,980 um         | 1,032,785 um         |
+----------------------------------+----------------------+----------------------+
| Slew misses at SS                | 0                    | 3 pins, worst 336.8  |
|                                  |                      | ps                   |
+----------------------------------+----------------------+----------------------+

The drop is now set by the grid as a whole: the worst VDD point is a wire
at (68.958, 68.31) and the worst VSS point a tree buffer at (224.046,
86.4), 10.7 mV and 10.9 mV. The mean clock arrivals at SS, TT and FF are
441.9, 335.4 and 275.6 ps for ``clk``, 448.8, 337.8 and 276.1 ps for
``ring_clk`` and 478.3, 361.5 and 295.5 ps for ``scan_clk`` in shift mode.
The mutants check caught 29 of 30 mutants of the draw with the bench's new
``test=replacement`` run (dcfc7e6); the survivor changes no output (see
the README).

Timed on the global route's database (``5_1_grt.odb``, its own
parasitics, SS libraries), the two nets were inside the limit, with their
drivers still LVT: the OR3x1's load at 261.3 ps on 19.7 fF of wire, and the
INVx2's far loads at 303.9 ps on 35.5 fF. The detailed route gave the first
net 44% more wire (28.4 fF) and the second 12% more. At that stage 451 pins
are over 250 ps.

A probe ran the global route stage again on the same ``4_cts.odb`` with
``repair_design -slew_margin 20`` in both of its net repairs (a local edit,
four threads, 19 minutes). The first repair found 124 slew violations
against 41 and put 208 buffers on 110 nets against 70 on 41; timing after
the stage was -17.4 ps (TNS -23.9 ps) at SS and hold +9.8 ps at FF, the
same as without the margin. Both nets were buffered (the OR3x1 now drives a
BUFx6f 7 um away, and the INVx2's far loads sit behind a BUFx12), and pins
over 250 ps by the stage's own estimate fell from 451 to 66. One net in
``g_load_pipe[1]`` (driver ``_3162_``, ten loads from x 7 to 50 um) reads
364.7 ps at the end of the stage in both runs, over the limit, while on the
routed database of the seventh route it is not among sign-off's misses; the
stage's estimate on that net is pessimistic, and the margin leaves it as it
was. The route after the probe was not run, so whether the margin clears
the misses on routed wires is not known.

A second probe tried the repair on the routed database itself
(a script outside the flow, ``-threads 12``). It read
``5_3_post_route.odb``, gave ``u_cache/u_data_ctrl/_08315_`` an
OR3x2 and ``u_cache/u_miss_unit/_07169_`` an INVx3 (both SLVT), legalized
(no other cell moved), took the wires off the six nets of the two cells,
routed them globally (316 um) and ran the detailed router for at most
three passes. After the first::

    eco_route: 6 nets without wires: u_cache/u_data_ctrl/net13581 u_cache/u_data_ctrl/_02557_ u_cache/u_data_ctrl/_02561_ u_cache/u_data_ctrl/_02562_ u_cache/u_miss_unit/_00906_ {line_search_line\[25\]}
    [INFO DRT-0199]   Number of violations = 919.
    Viol/Layer          M1     M2     M3     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0      2      0      2
    EOL                  0      0      0      2      0      0      0
    Metal Spacing       84    805      1      0      0      0      0

The first pass took about 27 minutes and found 919 violations over the
whole die for six rerouted nets, nearly all M2 spacing, the same class as
in the rail stack route (`rail_stacks <rail_stacks.rst>`_), whose report
names clock nets against the rails (``clknet_0_...`` against ``VSS``).
The detailed router therefore sees violations on a routed database read
back from disk that it did not leave when it routed it, whichever nets are
changed. The likeliest cause, not yet tested, is that the clock wires
carry the tree's non-default rule in their own segments, so that taking
the rule off the nets, as the second rail stack run did, changes nothing.

Its second pass (18 minutes) left 890, with the same 805 M2 and 84 M1
spacing violations, and the probe was stopped there::

    [INFO DRT-0199]   Number of violations = 890.
    Viol/Layer          M1     M2     M3
    Metal Spacing       84    805      1

Left open: the three slew misses. Each needs a stronger driver or a buffer
on its net and the router for that net alone, on a database that the
router can read back, or a slew margin in the repair at the global route
(above) and a new detailed route.

Release runs
------------

``signoff run CONFIG --release`` ran on both configurations after the
record runs, each with its own ``--out`` (``-j 6``, 27 and 28 minutes side
by side, started on dcfc7e6 with the pending rows of c1091ec in the
working tree)::

    SIGNOFF FAIL lsu (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL lsu_850 (not signed off): 28 passed; failed: electrical, sdc; not applicable: antenna, rebuilt, levels, faults

Under the release bars an open item fails, so the slew misses fail both,
and the locked setup uncertainty fails the 850 MHz one. The record check
passed in both (17 and 18 items), so each run repeated the recorded
figures.

