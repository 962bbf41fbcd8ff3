Third route: first pass of c8e5dd5 to the GDS
==============================================

This run took the clock tree database of c8e5dd5
(`third_clock_tree <third_clock_tree.rst>`_: setup -38.4 ps, hold +9.9 ps,
10,873 hold buffers) through global route, detailed route, fill, the GDS and
the full ``signoff`` run. It is a first pass, made to reach every stage in
one session: the settings in ``flow/config.mk`` under "First pass to the
GDS" keep the global route's overflow, leave out every repair at global
route, and stop the detailed router after its first pass. Everything that
this leaves is listed below and in ``signoff/pending``. All stages ran at 8
threads.

Global route
------------

Global routes of the same tree database ran side by side, with the
platform's 0.25 layer adjustment (0.05 on M6) and with more on M2 and M3:

+--------------------------------------+-------------------+-------------------+
| overflow in the congestion report    | layers as before  | M2 0.5, M3 0.35   |
| (sum over gcells, gcells)            |                   |                   |
+======================================+===================+===================+
| after 5 extra rounds                 | 1,385 (776)       | 10,852 (2,507)    |
+--------------------------------------+-------------------+-------------------+
| after 10                             | 369 (284)         | 4,065 (1,967)     |
+--------------------------------------+-------------------+-------------------+
| after 15                             | 134 (101)         | 526 (336)         |
+--------------------------------------+-------------------+-------------------+
| after 20                             | 71 (64)           | 216 (181)         |
+--------------------------------------+-------------------+-------------------+
| after 25                             | 31 (25)           | stopped           |
+--------------------------------------+-------------------+-------------------+
| after 30, and after 35 in a run of   | 27 (21), 27 (22)  |                   |
| 50 rounds                            |                   |                   |
+--------------------------------------+-------------------+-------------------+

The second column cut the capacity of M2 and M3 further, to leave the
detailed router room for pin access on M2, where the 8140dcf detailed route
had most of its violations (`second_route <second_route.rst>`_). It cleared
overflow more slowly and was stopped.

With the stock settings, the overflow that stays lies over and beside data
banks 3 to 5 (x 129 to 183 um, y 47 to 86 um), in gcells whose horizontal
capacity is 0 or 1: over a bank only M6 runs horizontally, and between y
52.4 and 53.9 um the bank grid's M6 stubs, every 2 um, block it.

The first of these runs kept the overflow (``GRT_ALLOW_CONGESTION``) and went
on to ``repair_design``, which found 308 slew and 22 capacitance misses on the
routed lengths and added 591 buffers, seven of which legalization could not
place within its default 100 rows (``DPL-0036``; buffers on long wires over a
bank, which is 311 rows tall). That stage stopped there after 62 minutes.
``flow/global_route.tcl`` now legalizes within 100 um.

The route used here keeps the 37 overflow and has no repair at this stage
(``GRT_REPAIR = 0``). Global routing took 20 minutes, the stage 28; the
per-layer overflow is counted per gcell edge::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              823591        358900           43.58%             0 /  0 /  0
    M3             1113374        498018           44.73%             0 /  1 /  1
    M4              855295        339276           39.67%             2 /  0 /  6
    M5              949610        258664           27.24%             0 /  0 /  0
    M6             1077332        267734           24.85%             3 /  0 / 30
    M7              857855         44690            5.21%             0 /  0 /  0
    Total          5677057       1767282           31.13%             5 /  1 / 37

Timing on the router's parasitics, functional mode: setup WNS -672.5 ps,
TNS -112,488.4 ps at SS; hold WNS -28.2 ps, TNS -946.5 ps at FF. The tree
gave -38.4 ps on placement parasitics. The worst path runs from
``u_cache/u_data_ctrl/ls5_select_q[11]`` to
``g_load_pipe[1].u_load_pipe/ldres_data[45]``; 798 ps of it are two cells::

    1   63.3 1028.1  345.2 1301.7 ^ u_cache/u_data_ctrl/_10998_/Y (OR3x1_ASAP7_75t_R)
    1    1.5   54.6  452.8 1754.5 ^ u_cache/u_data_ctrl/_10999_/Y (OA21x2_ASAP7_75t_R)

The OR3x1 sits in the channel between data banks 4 and 5 (x 175.8 um), its
one load in the channel between banks 2 and 3 (x 127.3 um), both at y 17
um. The straight way crosses banks 3 and 4 on M5 to M7; the router took a
winding path of 245 guide boxes through the channels instead, 63 fF of
wire. Such nets are what ``repair_design`` found; this pass keeps them.

The same tree database also ran through the whole stage with its repairs
(``GRT_REPAIR = 1``, the new legalization, overflow kept), side by side with
the detailed route below; it took 2 hours 52 minutes and is not routed
further in this run:

+--------------------------------------------------+------------------------+
| step                                             | setup WNS / TNS at SS  |
+==================================================+========================+
| routed, before repair                            | -672.5 / -112,488 ps   |
+--------------------------------------------------+------------------------+
| ``repair_design`` (591 buffers, 308 slew and 22  | -146.8 / -6,853 ps     |
| capacitance misses)                              |                        |
+--------------------------------------------------+------------------------+
| setup repair (272 buffers, 1,409 resized)        | -48.1 / -2,308 ps      |
+--------------------------------------------------+------------------------+
| hold repair, 10 ps margin (672 buffers, 1,119    | hold +10.0 ps          |
| endpoints from -28.0 ps)                         |                        |
+--------------------------------------------------+------------------------+
| setup repair again                               | -32.1 / -2,217 ps      |
+--------------------------------------------------+------------------------+
| ``repair_design``, legalization and incremental  | -359.6 / -38,869 ps,   |
| global route, final report                       | hold +7.7 ps           |
+--------------------------------------------------+------------------------+

The last incremental route undid most of the repair: its worst path again
runs through a data bank control net of 61.5 fF
(``u_cache/u_data_ctrl/_10671_``, 377 ps of slew). So long as the data bank
control logic talks across banks 3 to 5 through a congested band, the
router's detours decide setup at this stage; that region, not the repair,
is the first thing to change.

Detailed route
--------------

One pass (``DETAILED_ROUTE_END_ITERATION = 0``), on M2 to M7: pin access 3.5
minutes, the pass 58 minutes, 35.0 GB at its peak with jemalloc. It left
53,073 violations (8140dcf, with 6,900 more hold buffers: 47,984 after its
first pass)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      1      0      1      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    760      0    500      0     83      0    200      0
    EOL                  0   2613      0    880      0    513      0     59      0     38      0      4
    Metal Spacing      439   1308      0   3138      0   1267      0    344      0    490      0     84
    Recheck             20   4359      0   3565      0   1543      0   2091      0    754      0    155
    Short                0   4755    209   1629     39   1257     53    348      3    234     52    136
    eolKeepOut           0  13164      0   2968      0   2563      0    324      0     93      0     37

Wire: 1,014,960 um (M2 176,018, M3 292,756, M4 225,753, M5 140,357, M6
155,335, M7 24,737), 1,254,937 vias. The router's report
(``5_route_drc.rpt``) lists at most 10,000 violations of each kind, so it
holds 41,437 of the 53,073. Of those, by where they lie: 3,767 at the west
pin edge (x under 15 um, 6% of the core), 3,643 over data banks, 3,945 in
the data bank channels, 874 beside the tag banks and 29,208 elsewhere in
the logic. Half of the 41,437 are on M2, where pin access crowds. The second
pass of 8140dcf had cut its count to 19,431 at 90%, so later passes are the
first lever here; each takes about an hour at 8 threads.

Where the violations lie
------------------------

.. image:: third_route_final.png

The picture is ``6_final.odb`` of this run with every box of the router's
report in black (``PICTURE_DRC`` of ``scripts/layout_picture.py``). Outside
the banks the boxes stand in upright stripes. In the logic between the data
banks and the tag banks (x 20 to 160 um, y 90 to 136 um), 15,563 boxes of the
report lie there; taken modulo the 5.4 um pitch of the core grid's M5 straps,
5,228 of them (34%) fall within 0.6 um of a strap pair, a sixth of the
pitch, twice the even share. Every M5 strap meets the M2 rails each 0.54 um
with a V2 to V4 stack (``add_pdn_connect -layers {M2 M5}``), which closes
M3 tracks and M2 and M4 crossings along it. Fewer or sparser stacks there
are the next lever after more router passes; none was tried in this run.

Finish and GDS
--------------

``flow/finish.tcl`` filled the rows, wrote the database, netlist and SDC,
extracted the parasitics with the platform's rules and reported. The
first attempt stopped at ``report_power -scenes`` (``STA-0562``: this
OpenROAD takes ``-scene``); the script is fixed and the stage ran again.
The flow's own figures on its extraction, functional mode:

+------------------------------------------+----------------------------+
| setup WNS / TNS at SS                    | -705.5 ps / -135,083.5 ps  |
+------------------------------------------+----------------------------+
| hold WNS / TNS at FF                     | -40.9 ps / -3,807.7 ps     |
+------------------------------------------+----------------------------+
| worst slew                               | 1,223 ps against 320 at    |
|                                          | ``u_cache/u_data_ctrl/``   |
|                                          | ``_10999_/B`` (the net of  |
|                                          | the worst path above)      |
+------------------------------------------+----------------------------+
| cells, with taps and fill                | 211,207, 42,622 um2        |
+------------------------------------------+----------------------------+
| standard-cell area                       | 26,480 um2, 59%            |
+------------------------------------------+----------------------------+
| power at SS, default activity            | 37.7 mW (SRAMs 10.9)       |
+------------------------------------------+----------------------------+
| static drop, own estimate at the bumps   | VDD 2.69%, VSS 3.62%       |
+------------------------------------------+----------------------------+

These are the flow's reports, not ``signoff``'s; the sign-off's figures are
below. The GDS was streamed by KLayout with the platform's layer map, the
cells as instances, and the SRAMs as empty abstracts (``GDS_ALLOW_EMPTY``).
Finish took 10 minutes and the GDS 10.

Own checks and scan shift
-------------------------

On ``6_final.odb`` and ``6_final.v`` of this run:

* ``make own-checks``: floorplan (utilization at the start of placement,
  outline, pin sides and layers, macro orientation), SLVT share and the
  scan chains pass. ``check_route_layers`` fails: nothing is routed above
  M7, but 301 signal nets have M1 wire beyond the V1 on their own pins
  (first ``g_load_pipe[0].u_load_pipe/_1490_``); the check allows M1 only
  under such a via, since the flow routes from M2. That is the router's
  planar pin access, and it stands as a miss.
* ``make scan-shift``: every one of the 16 chains shifts its stitched
  length through the routed netlist (PASS).
* ``make own-checks-selftest`` and the scan shift self-test (broken chains
  4 and 15 caught) pass.

Sign-off
--------

``signoff run signoff/lsu.toml --record -j 6`` on this run's ``6_final.odb``,
``6_final.gds`` and ``1_2_yosys.v``, in both modes, every group; it wrote
``runs/signoff.csv``. The design is one flat level, so this timing is the
flat timing.

Passed: lock, size, placement, structure (four listed constant outputs),
design, grid, equiv (with ``scan_enable`` and ``scan_mode`` at 0; the scan
outputs are not compared), parasitics, corners, rtl, crossings, macros,
bench, power, coverage, exceptions, constrained and sdc. Antenna, rebuilt
and frozen do not apply (the kit has no antenna rules; nothing is listed).

Missed, each listed in ``signoff/pending``:

* slack (26 of 36 items pass): setup -705.5 ps at SS, 814 of 23,430
  endpoints, 135.1 ns in all, worst from
  ``u_cache/u_data_ctrl/ls5_select_q[5]`` to
  ``g_load_pipe[0].u_load_pipe/ldres_data[1]``; -254.3 ps at TT and -25.1 ps
  at FF; two outputs miss by -36.7 ps at SS (``l2_wb_data[60]``). Hold at FF
  -24.5 ps in functional mode (121 endpoints, first
  ``u_load_queue/g_entry[8].link[4]`` to ``g_entry[3].sq_index[1]`` SI) and
  -25.8 ps in shift mode (142, first ``dtlb_rsp1_ppn[25]``); at SS and TT a
  few scan-input hops miss by 16 to 28 ps. The tree had left +9.9 ps; this
  pass runs no hold repair after it.
* electrical (1 of 13): 690 pins over the 320 ps slew limit at SS (1.223 ns
  worst, at ``u_cache/u_data_ctrl/_10999_/B``), 370 at TT, 291 at FF, and 13
  pins over their capacitance limit, the same in both modes. None is a pin
  of the core clock mux (review R30); 20 are clock gate enables.
* clocks (11 of 13): clock slew at TT reaches 140.4 ps against 60 ps at
  ``u_cache/u_data_ctrl/merged_q[41]``, 105 of 10,872 clock pins over, in
  both modes. Not analysed.
* lvs (6 of 7): 2,307 shorts in the traced layout, VDD to VSS among them,
  as the router's 53,073 violations lead one to expect. The kit has no LVS
  deck, so ``signoff`` traces metal and vias to the cells' pins; the SRAMs
  are black boxes.
* ir (0 of 2): VDD 8.10% (56.7 mV at data bank 4), VSS 5.16% (36.1 mV at
  data bank 5), against 3%, with the specification's 3 mW per data bank.
  Not analysed.
* routing (4 of 45): no open among 88,762 signal nets and nothing above
  M7 or M9, but 38,550 rule violations (13,050 end-of-line keep-outs and
  4,721 shorts on M2 first) and 7,158 shorts, VSS to a data bank
  obstruction among them.
* drc (3 of 23): the GDS holds every wire, via, pin and cell of the
  database. On 100 of the die's 500 windows the deck finds 2,060 markers
  in 20 rules that stock blocks keep (505 M4.AUX.3, 452 M4.S.2, 408
  M6.W.2, 376 M4.S.1, 98 V4.S.1-2-3 first); 63,822 more lie in 20 rules
  that stock blocks break too, which ``signoff`` does not judge.

Gatesim (22 runs on the synthesized and the final netlist) and mutants (28
of 30, 20 of 20 in control logic; survivors 10 and 11 as before) pass too.
The run took 55 minutes. Its figures, in ``runs/signoff.csv``::

    synth_cells=74605 die_area_um2=46672 core_area_um2=44809
    cell_area_um2=11961 wire_length_um=1.015e+06 power_mw=65.509
    period_ns=1.2195 setup_slack_ns=-0.70549 hold_slack_ns=-0.027614
    timed_endpoints=48352 exceptions=13 excepted_endpoints=119

``SIGNOFF FAIL lsu (not signed off): 21 passed; failed: ir, drc, lvs,
clocks; open: routing, slack, electrical.``

What this pass leaves
---------------------

In the order the next run should take them:

1. The congested band over data banks 3 to 5, which winds the bank
   control nets and sets both the overflow and, through the detours, the
   setup and slew misses.
2. Repair at global route (``GRT_REPAIR = 1``), judged at global route.
3. More detailed-route passes, and sparser M2 to M5 stacks on the core
   grid's straps.
4. The static drop at the data banks, and the clock slew at TT.
5. Hold buffers over the budget of review R12.
