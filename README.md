# Ouse-LSU

Ouse-LSU is the load-store unit of one core of a capability-protected RV64
out-of-order processor. Each cycle it accepts two loads, one store address and one
store data beat, translates through the core's DTLB, keeps a 32 KB, 4-way write-back
data cache that is coherent with the private L2, and returns up to two load results.
It is built flat as one level, `lsu`, in ASAP7, with two `fakeram7_64x256` tag banks
and eight `fakeram_256x128` data banks, for 820 MHz at the slow corner and 850 MHz
after a timing ECO.

![Routed layout of the fifth route](runs/fifth_route_final.png)

The picture is the routed database of the fifth route, from the run in
`runs/fifth_route.rst` (RTL of c8e5dd5, flow of f0db21a; cells coloured by
unit, SRAMs in dark red). Its detailed route converged with no violation.
The specification is in `doc/` (start at `doc/index.rst`), the run records
in `runs/`.

## Targets and results

The RTL is frozen at c8e5dd5. Rows name the RTL and the flow commit that
their figure comes from. The fifth route is the last routed run; the tree
stage changed after it (fourth clock tree) and is judged only to global
route.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, placed | within 5% of 1.2195 ns (WNS no worse than -61 ps) | WNS -30.7 ps, TNS -31.4 ps, ideal clocks (c8e5dd5, b0de0eb) | `runs/fourth_route.rst` |
| Core clock at global route | within 5% of 1.2195 ns before detailed routing | WNS -16.0 ps, TNS -71.0 ps (487a619); with the new tree -17.5 ps, -26.4 ps | `runs/fourth_clock_tree.rst` |
| Core clock at sign-off, routed | 820 MHz (1.2195 ns) | not met: `signoff` slack gives setup WNS -51.1 ps at SS, 115 of 23,430 endpoints, 1.433 ns in all, without post-route repair (f0db21a) | `runs/fifth_route.rst` |
| Core clock after ECO | 850 MHz (1.1765 ns) | not run on a routed database of this flow; the first pass to the GDS misses by 747.2 ps at 850 MHz | `runs/timing_850.rst` |
| Detailed-route violations | none | 0 after seven passes in 2 h 55 min; `signoff` routing, drc and lvs pass (f0db21a) | `runs/fifth_route.rst` |
| Hold at FF | no violation | functional mode met (+3.8 ps); shift mode -6.3 ps on 28 ring ports (f0db21a) | `runs/fifth_route.rst` |
| Hold buffers (review R12) | 5,000 to 10,000 | 7,388 after the tree, 122 in shift mode and 286 at global route, 7,796 in all (487a619); 6,395, 17 and 393 with the new tree | `runs/fourth_clock_tree.rst` |
| Core tree skew | register arrivals within 122 ps at SS | 165.9 ps at SS on the routed tree; 62.9 ps at SS and 53.7 ps at FF with the new tree | `runs/fourth_clock_tree.rst` |
| Loads per cycle, conflict-free stream | at least 1.99 | 2.000 | bench `test=workload` |
| Load-to-use on a hit or forward | at most 6 cycles | 6 | bench `test=workload` |
| SLVT share of cells | at most 35% | 0% of 84,583 cells on the fifth route (LVT and RVT only; SLVT is left for the ECO) | `runs/fifth_route.rst` |
| Starting utilization | 56% | 55.97% (check_floorplan; same floorplan since the fifth placement) | `runs/fifth_placement.rst` |
| Outline | 1.3 : 1, die area at most 46,680 um2 | die 245.700 x 189.810 um (46,636 um2), core 241.380 x 185.490 um, 1.301 | `runs/fifth_placement.rst` |
| Overflow at global route | none | none on any layer after repair (487a619, and with the new tree) | `runs/fourth_clock_tree.rst` |
| Static IR drop per rail | at most 3% | VDD 2.91%, VSS 1.26% (`signoff` ir, f0db21a) | `runs/fifth_route.rst` |
| Power on the workload at TT | | 65.47 mW, 55.6 mW of it in the SRAMs (`signoff` power, f0db21a) | `runs/fifth_route.rst` |
| Size | about 50,000 cells, `SQ_DEPTH` 12 to 24 | 74,605 cells with buffers at `SQ_DEPTH` 12 (c8e5dd5) | `runs/sixth_placement.rst` |

Figures on paths through the SRAMs rest on their typical-only views and are
estimates. Rows that name sign-off come from `signoff` on the fifth route;
the others come from the flow's own reports.

## Status

Nothing is signed off. The fifth route took c8e5dd5 through the power grid,
placement and tree of the fourth route (with the scan reorder fixed) and a
detailed route that converged with no violation, to the GDS and a full
`signoff` run (`runs/fifth_route.rst`). Slack, electrical and clocks stay
open and are listed in `signoff/pending`; every other check passes. The
design is one flat level, so the sign-off's own timing is the flat timing.

- RTL freeze is declared at c8e5dd5, with the outline above (also in
  `doc/specification.rst`, Floorplan). Later RTL changes name their reason in
  the commit.
- On the fifth route `signoff` passes routing, drc, lvs, equiv, rtl, ir
  (VDD 2.91%), power, size, placement, structure, grid, design, crossings,
  bench, coverage, gatesim, mutants, corners, parasitics, macros, sdc,
  constrained, exceptions and goals. The own checks pass on it, and the
  scan shift simulation shifts all 16 chains.
- The tree stage now splits wide leaf nets, repairs clock wires with LVT
  buffers only, balances the subtrees against the median arrival and
  delays the clock of registers that still miss setup, within the port
  skew limit (`runs/fourth_clock_tree.rst`). Judged at the tree and global
  route only: spread 62.9 ps at SS against the 122 ps target, clock-pin
  slew 45.4 ps at SS, port registers within 42 ps of their mean, global
  route -17.5 ps without overflow.

Open:

- Setup at SS misses by 51.1 ps on the fifth route (115 endpoints), the
  worst from `rob_flush_lq_index` into the load queue's flags, with the
  input buffer placed away from its pin. Hold in shift mode misses by
  6.3 ps on 28 ring ports, 43 pins break the 320 ps slew limit at SS, and
  the clocks check fails on clock slew at TT (80.5 ps) and port skew
  (93.7 ps) at the core reset synchronizer. The new tree removes the causes
  of the clock misses but is not routed yet.
- The post-route repair stage (`make post-route`, `runs/post_route.rst`)
  repairs setup, hold, slew and clock slew on sign-off's parasitics, but its
  detailed route on the fifth route reworked the whole design at the pace
  of a full route and did not finish in the session. The final database
  skipped it (`FINISH_INPUT = 5_2_route`).
- The drop passes by 0.09 points on the rail under the tag banks, whose
  stacks to M5 the grid generator removes (PDN-0195).
- The 850 MHz ECO machinery (`eco/`, `signoff/lsu_850.toml`,
  `make -f eco/eco.mk eco-round`) has run only to global route on the first
  pass to the GDS. The locked limits fix the core clock's setup uncertainty
  at 36.6 ps in every configuration, against 35.3 ps at 850 MHz (listed in
  `signoff/pending`).
- Review finding R28 (atomic operations between cores) is open with no fix.
  It needs new ports. R11, R12, R13, R22 and R30 are open
  (`doc/design_review.rst`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only
`SIGNOFF PASS` is signed off. It also needs OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`) and its ASAP7 platform, Yosys with its slang front end, OpenSTA,
Verilator, Icarus Verilog, KLayout, jemalloc for the detailed router (Debian
package `libjemalloc2`) and, for `make model`, Rumur (Debian package `rumur`).

## Use

| Command | What it does |
|---|---|
| `make test` | the CI: lock, bench, coverage and mutants, the flow through scan stitching with its constraint and chain checks and the early sign-off, the floorplan check, the self-tests of the floorplan, four-state and ECO touch checks, and the check of the 850 MHz constraints |
| `make bench` | the bench's eleven runs through `signoff` |
| `make place` | synthesis, floorplan, macros, pins, power grid, taps, scan flop swap, timing-driven global placement, scan stitching, legalization and setup repair |
| `make cts`, `make route`, `make post-route`, `make final`, `make gds` | the clock trees with scan reorder, balancing and hold repair in both modes, global route with repair and detailed routing, repair on sign-off's extracted parasitics with an incremental route, fill and the final database (of the post-route stage's database, or of the detailed route with `FINISH_INPUT=5_2_route`), and the GDS |
| `make clock-skew` | the core clock's arrivals at every register on the tree database |
| `make views` | the hand-off views of the final database (GDS, LEF, Liberty, netlist, SPEF and SDC at SS, TT and FF) with their read-back checks |
| `make -f eco/eco.mk eco-round` | an 850 MHz ECO round on the routed database, with its touch count, SLVT share and equivalence checks |
| `make signoff` | everything to the GDS, then the own checks (utilization, outline, pins, macros, SLVT share, signal layers, scan chains), the scan shift simulation, their self-tests, and the full sign-off |
| `make route-trial` | a trial global route with the usage of the watched regions |
| `make model` | the two Murphi protocol models (outside CI) |
| `make xcheck` | the four-state check that no control output is unknown after reset |

Build output goes to `build/`.

## Test

    make test

CI runs the same command from `.ci/run`. It places for wire length only, because it
judges constraints, the floorplan and the chains and not slack; `make place` is
timing-driven.
