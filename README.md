# Ouse-LSU

Ouse-LSU is the load-store unit of one core of a capability-protected RV64
out-of-order processor. Each cycle it accepts two loads, one store address and one
store data beat, translates through the core's DTLB, keeps a 32 KB, 4-way write-back
data cache that is coherent with the private L2, and returns up to two load results.
It is built flat as one level, `lsu`, in ASAP7, with two `fakeram7_64x256` tag banks
and eight `fakeram_256x128` data banks, for 820 MHz at the slow corner and 850 MHz
after a timing ECO.

![Final layout of the seventh route](runs/seventh_route_final.png)

The picture is the final 820 MHz database of the seventh route, from the
runs in `runs/seventh_route.rst` (RTL of c8e5dd5, flow of c49f448; cells
coloured by unit, SRAMs in dark red). Its detailed route converged with no
violation.
The specification is in `doc/` (start at `doc/index.rst`), the run records
in `runs/`.

## Targets and results

The RTL is frozen at c8e5dd5. Rows name the flow commit that their figure
comes from. Rows that name `signoff` come from the full sign-off runs with
`--record` on the seventh route's final database (flow c49f448, run on
dcfc7e6) and on its 850 MHz ECO round; the others come from the flow's own
reports.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, placed | within 5% of 1.2195 ns (WNS no worse than -61 ps) | WNS -30.7 ps, TNS -31.4 ps, ideal clocks (b0de0eb) | `runs/fourth_route.rst` |
| Core clock at global route | within 5% of 1.2195 ns before detailed routing | WNS -17.4 ps, TNS -23.5 ps (c49f448) | `runs/seventh_route.rst` |
| Core clock at sign-off, routed | 820 MHz (1.2195 ns) | met: `signoff` setup +5.0 ps at SS after the post-route repair by Vt swap (c49f448); -63.5 ps before it, by the stage's own timing on sign-off's parasitics | `runs/seventh_route.rst` |
| Core clock after ECO | 850 MHz (1.1765 ns) | met: `signoff` setup +2.0 ps at SS on the 850 MHz configuration after round 1, from -36.7 ps on 347 endpoints; 421 Vt swaps, 0.497% of the instances touched (c49f448) | `runs/eco_rounds.rst` |
| Detailed-route violations | none | 0 after seven passes in 1 h 28 min; `signoff` routing, drc and lvs pass (c49f448) | `runs/seventh_route.rst` |
| Hold at SS, TT and FF | no violation | met in both modes at every corner, +0.9 ps at the worst at 820 MHz and +0.6 ps at 850 MHz (`signoff` slack, c49f448) | `runs/seventh_route.rst`, `runs/eco_rounds.rst` |
| Hold buffers (review R12) | 5,000 to 10,000 | 6,395 after the tree, 17 in shift mode and 393 at global route, 6,805 in all (5a5589a) | `runs/fourth_clock_tree.rst` |
| Core tree skew | register arrivals within 122 ps at SS | 62.9 ps at SS and 53.7 ps at FF at the tree; `signoff` clock skew 70.2 ps routed (c49f448) | `runs/fourth_clock_tree.rst`, `runs/seventh_route.rst` |
| Port register skew | within 5% of the period (61.0 ps) of the mean at each corner | met: 47.3 ps at SS, 43.6 ps at TT, 45.7 ps at FF (`signoff` clocks, c49f448); within 58.8 ps at 850 MHz | `runs/seventh_route.rst` |
| Clock slew | at most 60 ps at TT | 52.8 ps (c49f448) | `runs/seventh_route.rst` |
| Data slew | at most the Liberty's 320 ps at every corner | not met: three pins at SS, the worst 336.8 ps at 820 MHz and 337.3 ps at 850 MHz (`signoff` electrical, c49f448); met at TT and FF | `runs/seventh_route.rst` |
| Loads per cycle, conflict-free stream | at least 1.99 | 2.000 | bench `test=workload` |
| Load-to-use on a hit or forward | at most 6 cycles | 6 | bench `test=workload` |
| SLVT share of cells | at most 35% | 0.235% (199 of 84,675 cells) at 820 MHz; 0.732% (620) after the 850 MHz ECO round (c49f448) | `runs/seventh_route.rst`, `runs/eco_rounds.rst` |
| Starting utilization | 56% | 55.98% (check_floorplan; same floorplan since the fifth placement) | `runs/fifth_placement.rst` |
| Outline | 1.3 : 1, die area at most 46,680 um2 | die 245.538 x 190.080 um (46,672 um2), core 241.218 x 185.760 um, 1.299 (`signoff` figures and check_floorplan, c49f448) | `runs/signoff.csv` |
| Overflow at global route | none | none on any layer after repair (c49f448) | `runs/seventh_route.rst` |
| Static IR drop per rail | at most 3% | met: VDD 1.53% and VSS 1.55% at 820 MHz, VDD 1.59% and VSS 1.61% at 850 MHz (`signoff` ir, c49f448) | `runs/seventh_route.rst`, `runs/eco_rounds.rst` |
| Power on the workload at TT | | 66.71 mW at 820 MHz, 67.97 mW at 850 MHz (`signoff` power, c49f448) | `runs/seventh_route.rst`, `runs/eco_rounds.rst` |
| Size | about 50,000 cells, `SQ_DEPTH` 12 to 24 | 74,605 cells with buffers at `SQ_DEPTH` 12 (c8e5dd5) | `runs/sixth_placement.rst` |

Figures on paths through the SRAMs rest on their typical-only views and are
estimates.

## Status

Nothing is signed off. The 820 MHz database ends `SIGNOFF OPEN` with 27
checks passing and one open, three slew misses at SS, which are listed in
`signoff/pending`. It is the seventh route (`runs/seventh_route.rst`):
c8e5dd5 through the placement of the fifth route and the clock tree stage,
the rail stacks under the tag banks added before the global route, a
detailed route that converged with no violation, then the post-route repair
by Vt swap with its port skew step, to the GDS and a full `signoff` run
with `--record`. The design is one flat level, so the sign-off's own timing
is the flat timing.

- RTL freeze is declared at c8e5dd5, with the outline above (also in
  `doc/specification.rst`, Floorplan). Later RTL changes name their reason in
  the commit.
- The grid generator drops the stacks between the core M5 straps and the
  M2 rail under the tag banks. The flow adds them in a stage of its own
  before the global route (`runs/rail_stacks.rst`), which took the static
  drop on VDD from 3.60% to 1.53%.
- The post-route repair changes cells by Vt flavour only, which keeps every
  routed wire valid, so it needs no router (`runs/post_route.rst`). Each of
  its sessions times one corner and one mode the way sign-off does. Its
  first step swaps to SLVT the clock cells above port registers that arrive
  late.
- On the 820 MHz database `signoff` passes slack (setup and hold at every
  corner in both modes), clocks, routing, drc, lvs, equiv, rtl, power, ir,
  size, placement, structure, grid, design, crossings, bench, coverage,
  gatesim, mutants, corners, parasitics, macros, sdc, constrained,
  exceptions, goals and lock. The own checks pass on it, the scan shift
  simulation shifts all 16 chains, and the four-state check passes.
- The 850 MHz ECO round swaps Vt flavours only (`runs/eco_rounds.rst`): 421
  swaps, 0.497% of the instances, and its touch, SLVT share and
  equivalence checks pass. Its `signoff` run with `--record` ends `SIGNOFF
  OPEN` with 27 checks passing, frozen, slack, ir, clocks, equiv and goals
  among them, and two open: the same slew misses and the sdc item below.
- The hand-off views of both revisions are built by `make views`
  (`runs/views.rst`). On the seventh route every read-back check passes at
  SS, TT and FF for both revisions (views of fb884b4).
- The mutants check catches 29 of the 30 mutants of its draw. The
  survivor holds event counter 0's clock gate open in cycles with no
  event; the counter then reloads its own value, so no port and no ring
  read can differ, and only the clock activity of its flops changes.

Open:

- Three input pins exceed the Liberty's 320 ps slew at SS on the seventh
  route, the worst 336.8 ps. Their drivers, an OR3x1 on 99 um of wire and
  an INVx2 on 133 um, are SLVT already, so only a stronger cell or a
  buffer would clear them, and that needs the router. On the routed
  database read back, the router finds hundreds of M2 spacing violations
  that it did not leave (919 after one pass for six rerouted nets), as it
  did for the rail stacks, where its report named clock wires against the
  rails. A slew margin in the
  global route stage's repair buffers both nets, but that route was not
  run (`runs/seventh_route.rst`). The sixth route, on the same placement,
  had no such miss.
- The 850 MHz configuration's sdc item: the locked limits fix the setup
  uncertainty at 36.6 ps in every configuration against 35.3 ps at 850 MHz
  (`signoff/pending`).
- Release 1.0 is not declared. `signoff run --release` ends `SIGNOFF
  FAIL` on both configurations, on the slew misses and, at 850 MHz, the
  sdc item, with 28 checks passing in each (`runs/seventh_route.rst`). No
  `make signoff` has yet run from a clean checkout, which the release's
  figures need.
- Review finding R28 (atomic operations between cores) is open with no fix.
  It needs new ports. See `doc/design_review.rst` for the others.
- The tree stage (`flow/cts.tcl`) measures clock arrivals with a helper
  taken from the sign-off tool's own scripts.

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
| `make bench` | the bench's twelve runs through `signoff` |
| `make place` | synthesis, floorplan, macros, pins, power grid, taps, scan flop swap, timing-driven global placement, scan stitching, legalization and setup repair |
| `make cts`, `make route`, `make post-route`, `make final`, `make gds` | the clock trees with scan reorder, balancing and hold repair in both modes, global route with repair and detailed routing, repair by Vt swap on sign-off's extracted parasitics (port skew, slew and setup at SS, hold at every corner in both modes), fill and the final database (of the post-route stage's database, or of the detailed route with `FINISH_INPUT=5_2_route`), and the GDS |
| `make clock-skew` | the core clock's arrivals at every register on the tree database |
| `make views` | the hand-off views of the final database (GDS, LEF, Liberty, netlist, SPEF and SDC at SS, TT and FF) with their read-back checks |
| `make -f eco/eco.mk eco-round` | an 850 MHz ECO round by Vt swap on the final database, with its touch count, SLVT share and equivalence checks |
| `make signoff` | everything to the GDS, then the own checks (utilization, outline, pins, macros, SLVT share, signal layers, scan chains), the scan shift simulation, their self-tests and the full sign-off at 820 MHz; then the ECO round, its GDS and the full sign-off at 850 MHz |
| `make route-trial` | a trial global route with the usage of the watched regions |
| `make model` | the two Murphi protocol models (outside CI) |
| `make xcheck` | the four-state check that no control output is unknown after reset |

Build output goes to `build/`.

## Test

    make test

CI runs the same command from `.ci/run`. It places for wire length only, because it
judges constraints, the floorplan and the chains and not slack; `make place` is
timing-driven.
