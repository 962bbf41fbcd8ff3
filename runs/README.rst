Runs
====

Each row is one run of the flow on the full RTL. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, 36.6 ps of setup uncertainty and ideal
clocks, from placement parasitics unless the stage says otherwise. The SRAMs
have typical-only views, so every figure on a path through them is an estimate.
Clock tree and route rows use propagated clocks and give hold at FF; the
route rows use the router's parasitics. The first route and the 8140dcf
database of the second stopped in detailed routing and give their figures at
global route. The 91cdb35 database of the second route did not finish global
route and gives its figures after the tree. The third route is the first
pass to the GDS: its figures are ``signoff``'s on the routed layout (hold at
FF in functional mode), and its DRC count is the detailed router's after its
one pass.

+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| Run                    | Stage reached       | WNS ps   | TNS ps    | Hold   | Overflow | DRC | Area um2  |
+========================+=====================+==========+===========+========+==========+=====+===========+
| `first_synthesis`_     | synthesis           |          |           |        |          |     | 10,283    |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `first_placement`_     | detailed placement  | -156.9   | -9,279.5  |        |          |     | 11,842    |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `second_placement`_    | detailed placement  | -232.7   | -22,600.9 |        |          |     | 11,874    |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `flow_ci`_             | global placement    |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `timing_driven`_       | trial global route  | -7.0     | -24.8     |        | 0        |     | 12,204    |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `third_placement`_     | trial global route  | -4.4     | -11.5     |        | 0        |     | 11,372    |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `scan_stitch`_         | detailed placement  | -3.2     | -10.8     |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `first_clock_tree`_    | clock tree          | -24.6    | -48.2     | 19.7   |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `first_route`_         | detailed route      | -34.5    | -403.6    | 14.0   | 0        |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `fourth_placement`_    | detailed placement  | -85.1    | -144.4    |        |          |     | 10,730    |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `fifth_placement`_     | detailed placement  | -82.0    | -261.5    |        |          |     | 10,735    |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `second_clock_tree`_   | clock tree          | -99.7    | -677.5    | -46.9  |          |     | 12,311    |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `first_global_route`_  | global route        | -123.7   | -771.9    | 18.7   | 0        |     | 12,755    |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `sixth_placement`_     | detailed placement  | -6.2     | -18.5     |        |          |     | 10,714    |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `hold_study`_          | clock tree          | -99.7    | -677.5    | -46.9  |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `route2`_ 91cdb35      | global route (part) | -39.7    | -77.6     | 17.6   | 62       |     | 12,299    |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `route2`_ 8140dcf      | detailed route      | -134.2   | -702.5    | 15.9   | 0        |     | 12,750    |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `third_clock_tree`_    | clock tree          | -38.4    | -73.3     | 9.9    |          |     | 12,125    |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `third_route`_         | GDS, ``signoff``    | -705.5   | -135,084  | -24.5  | 37       | (1) | 12,132    |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `scan_reorder`_        | clock tree (hold    | -151.4   | -19,076   |        |          |     |           |
|                        | repair only)        |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `fourth_route`_ place  | detailed placement  | -30.7    | -31.4     |        | 0 (2)    |     | 10,817    |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `fourth_route`_ tree   | clock tree          | -26.9    | -93.8     | 8.1    |          |     | 11,964    |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `fourth_route`_ route  | global route        | -8.7     | -19.3     | 6.7    | 0        |     | 12,013    |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `fourth_route`_ GDS    | GDS, ``signoff``    | -52.5    | -2,689    | -2.9   | 0        | (3) | 12,013    |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `fourth_route`_ fixed  | global route        | -16.0    | -71.0     | 5.8    | 0        |     | 12,016    |
| reorder                |                     |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `fifth_route`_ GDS     | GDS, ``signoff``    | -51.1    | -1,433    | -6.3   | 0        | 0   | 11,846    |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `fourth_clock_tree`_   | global route        | -17.5    | -26.4     | 1.1    | 0        |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `views`_               | hand-off views of   |          |           |        |          |     |           |
|                        | the third route     |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `timing_850`_          | third route timed   | -747.2   | -175,511  | -24.5  |          |     |           |
|                        | at 850 MHz          |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `eco_rounds`_ round 1  | ECO to global route | -412.1   | -39,901   | 10.0   |          |     |           |
|                        | on the third route  |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `post_route`_          | post-route repair   | -55.1    | -695.9    | 10.0   |          |     |           |
|                        | to global route on  |          |           |        |          |     |           |
|                        | the fourth route    |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `post_route`_ Vt swap  | GDS, ``signoff``    | +5.0     | 0         | -0.2   | 0        | 0   | 11,846    |
| on the fifth route     |                     |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `eco_rounds`_ round 1  | ECO by Vt swap on   | +2.2     | 0         | -0.2   |          |     |           |
| trial                  | the fifth route     |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `sixth_route`_ first   | GDS, ``signoff``    | +5.3     | 0         | -6.4   | 0        | 0   | 12,081    |
| sign-off               |                     |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `eco_rounds`_ round 1  | ECO by Vt swap on   | -3.1     | -3.3      | +1.0   |          |     |           |
| first run              | the sixth route     |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `sixth_route`_         | GDS, ``signoff``    | +5.3     | 0         | met    | 0        | 0   | 12,081    |
| sign-off with record   | with ``--record``   |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `eco_rounds`_ round 1  | ECO by Vt swap on   | +2.1     | 0         | +2.0   |          |     |           |
| on the sixth route     | the sixth route     |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `rail_stacks`_ first   | detailed route      |          |           |        |          | (4) |           |
| route after the stacks | after the stacks,   |          |           |        |          |     |           |
|                        | stopped             |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `rail_stacks`_ second  | detailed route      |          |           |        |          | (4) |           |
| route, without the     | after the stacks,   |          |           |        |          |     |           |
| non-default rules      | stopped             |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `rail_stacks`_ port    | GDS, ``signoff``    | +5.0     | 0         | met    | 0        | 0   | 12,081    |
| skew step, sign-off    | with ``--record``   |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `eco_rounds`_ round 1  | ECO by Vt swap      | +2.3     | 0         | +2.0   |          |     |           |
| after the port skew    |                     |          |           |        |          |     |           |
| step                   |                     |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `seventh_route`_       | GDS, ``signoff``    | +5.0     | 0         | +0.9   | 0        | 0   | 12,073    |
| sign-off with record   | with ``--record``   |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `eco_rounds`_ round 1  | ECO by Vt swap      | +2.0     | 0         | +0.6   |          |     |           |
| on the seventh route   |                     |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `seventh_route`_ slew  | global route with   | -17.4    | -23.9     | +9.8   | 0        |     |           |
| margin probe           | a 20% slew margin   |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `seventh_route`_ ECO   | detailed route of   |          |           |        |          | (5) |           |
| route probe            | six nets, stopped   |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `eighth_route`_        | GDS, ``signoff``    | +5.1     | 0         | +1.1   | 0        | 0   | 12,094    |
| clean checkout         | with ``--record``   |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `eighth_route`_ ECO    | ``signoff`` at      | -13.9    |           | -7.1   |          |     |           |
| round 1, failed        | 850 MHz, FAIL       |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `ninth_route`_ clean   | GDS, ``signoff``    | +5.1     | 0         | +1.1   | 0        | 0   | 12,094    |
| checkout, 820 MHz      | PASS, ``--record``  |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `ninth_route`_ ECO     | ``signoff`` at      | +2.0     | 0         | +1.1   |          |     | 12,094    |
| round 1, 850 MHz       | 850 MHz, OPEN (sdc) |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `tenth_route`_ release | GDS, ``signoff``    | +5.1     | 0         | +1.1   | 0        | 0   | 12,094    |
| 1.0, 820 MHz           | PASS, ``--record``  |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `tenth_route`_ ECO     | ``signoff`` at      | +2.0     | 0         | +1.1   |          |     | 12,094    |
| round 1, 850 MHz       | 850 MHz, OPEN (sdc) |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `eleventh_route`_ hold | GDS, ``signoff``    | +5.1     | 0         | +5.0   | 0        | 0   | 12,094    |
| margin, 820 MHz (6)    | PASS                |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `eleventh_route`_ ECO  | ``signoff`` at      | +2.0     | 0         | +4.6   |          |     | 12,094    |
| round 1, 850 MHz (6)   | 850 MHz, OPEN (sdc) |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `twelfth_route`_       | GDS, ``signoff``    | +5.1     | 0         | +5.0   | 0        | 0   | 12,094    |
| release 1.1, 820 MHz   | PASS                |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `twelfth_route`_ ECO   | ``signoff`` at      | +2.0     | 0         | +4.6   |          |     | 12,094    |
| round 1, 850 MHz       | 850 MHz, OPEN (sdc) |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `thirteenth_route`_    | GDS, ``signoff``    | -14.4    | -28.2     | +0.7   | 0        | 0   | 12,131    |
| RTL 3c0ae2a, 820 MHz   | FAIL (slack)        |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `thirteenth_route`_    | ``signoff`` at      | +2.1     | 0         | +0.7   |          |     | 12,131    |
| ECO round 1, 850 MHz   | 850 MHz, OPEN (sdc) |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `fourteenth_route`_    | GDS, ``signoff``    | +4.4     | 0         | -20.7  | 0        | 0   | 12,200    |
| RTL c4c9939, 820 MHz   | FAIL (slack, clocks)|          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `fourteenth_route`_    | ``signoff`` at      | -15.8    | -18.5     | -20.7  |          |     | 12,200    |
| ECO round 1, 850 MHz   | 850 MHz, FAIL       |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `fifteenth_route`_     | global route; the   | -13.5    | -39.6     | +9.7   | 0        |     |           |
| RTL c70a812, 820 MHz   | detailed route was  |          |           |        |          |     |           |
|                        | stopped             |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `sixteenth_route`_     | global route; the   | 0.0      | 0.0       | +4.8   | 0        |     |           |
| RTL 59a217a, 820 MHz   | detailed route was  |          |           |        |          |     |           |
|                        | stopped             |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `seventeenth_route`_   | GDS, ``signoff``    | +3.7     | 0         | +0.6   | 0        | 0   | 12,238    |
| main 85ba8dd, 820 MHz  | PASS                |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+
| `seventeenth_route`_   | ``signoff`` at      | +2.0     | 0         | +0.6   |          |     | 12,238    |
| ECO round 1, 850 MHz   | 850 MHz, OPEN (sdc) |          |           |        |          |     |           |
+------------------------+---------------------+----------+-----------+--------+----------+-----+-----------+

``signoff.csv`` holds the main figures of the recorded ``signoff`` runs:
for ``lsu``, the 820 MHz database; for ``lsu_850``, its ECO round. The
ninth route wrote them, the tenth route (release 1.0) wrote them again
unchanged, the eleventh route's clean checkout of effa508 renewed the
hold slack, power and ECO share, the twelfth route (release 1.1) wrote
them again unchanged, and the seventeenth route (main, 85ba8dd) wrote
main's figures over them. ``signoff run CONFIG --record`` wrote them, and the ``record``
check compares later runs with them.

Area is standard-cell area without the 14,348 um2 of SRAMs. (1) 53,073
violations after one detailed-route pass. (2) Trial global route without
the clock nets. (3) 26,087 violations after one detailed-route pass. (4) 928 violations
after two passes of the route that keeps the other nets' wires, most of
them clock wires held to their non-default spacing. (5) 890 violations after two passes, 805 of them M2 spacing. The
``timing_850`` and ``eco_rounds`` rows are at 850 MHz; the ECO round on the
third route stopped before its detailed route. The ``post_route`` row
gives the stage's own figures on sign-off's parasitics, with the nets that
it changed estimated from placement. The third route's TNS is the
flow's report on the same layout; ``signoff`` gives 135.1 ns. The fifth
route's hold figure is the shift mode's at FF; functional hold passes. The
Vt swap rows give hold as ``signoff`` or the round's own sessions find it
at the worst corner and mode (the sixth route's first sign-off: shift mode
at SS). The ECO rows on the Vt swap are at 850 MHz, timed by the round's
own sessions on sign-off's parasitics, except the eighth and ninth
routes' ECO rows, which are ``signoff``'s (the eighth's hold figure is
shift mode at SS). (6) The post-route stage and everything after it, run
on the tenth route's routed database with effa508's hold sessions, then
repeated by ``make signoff`` on a clean checkout of effa508; hold at FF
in shift mode, from ``signoff``. The twelfth route is ``make signoff`` on a clean
checkout of b0492b8, release 1.1, which repeats (6); hold as in (6). The
thirteenth route lays out the miss unit of 205ac01 on release 1.1's outline
and pins, with ``signoff``'s figures and hold at FF. The fourteenth route lays out main's RTL (c4c9939) with the flow of
3e5acce, with ``signoff``'s figures and hold at FF in shift mode.
The fifteenth route lays out the RTL of c70a812 with the flow of 761ad31;
its figures are the global route stage's own, with hold at FF. The
sixteenth route lays out the RTL of 59a217a with the same flow, with its
figures taken the same way. The seventeenth route is ``make signoff`` on
a clean checkout of 85ba8dd (main's RTL of 59a217a), with ``signoff``'s
figures and hold at FF in shift mode.

.. _first_synthesis: first_synthesis.rst
.. _first_placement: first_placement.rst
.. _second_placement: second_placement.rst
.. _flow_ci: flow_ci.rst
.. _timing_driven: timing_driven_placement.rst
.. _third_placement: third_placement.rst
.. _scan_stitch: scan_stitch.rst
.. _first_clock_tree: first_clock_tree.rst
.. _first_route: first_route.rst
.. _fourth_placement: fourth_placement.rst
.. _fifth_placement: fifth_placement.rst
.. _second_clock_tree: second_clock_tree.rst
.. _first_global_route: first_global_route.rst
.. _sixth_placement: sixth_placement.rst
.. _hold_study: clock_tree_hold_study.rst
.. _route2: second_route.rst
.. _third_clock_tree: third_clock_tree.rst
.. _third_route: third_route.rst
.. _scan_reorder: scan_reorder.rst
.. _fourth_route: fourth_route.rst
.. _views: views.rst
.. _timing_850: timing_850.rst
.. _eco_rounds: eco_rounds.rst
.. _post_route: post_route.rst
.. _fifth_route: fifth_route.rst
.. _fourth_clock_tree: fourth_clock_tree.rst
.. _sixth_route: sixth_route.rst
.. _rail_stacks: rail_stacks.rst
.. _seventh_route: seventh_route.rst
.. _eighth_route: eighth_route.rst
.. _ninth_route: ninth_route.rst
.. _tenth_route: tenth_route.rst
.. _eleventh_route: eleventh_route.rst
.. _twelfth_route: twelfth_route.rst
.. _thirteenth_route: thirteenth_route.rst
.. _fourteenth_route: fourteenth_route.rst
.. _fifteenth_route: fifteenth_route.rst
.. _sixteenth_route: sixteenth_route.rst
.. _seventeenth_route: seventeenth_route.rst
