# Ouse-LSU

Ouse-LSU is the load-store unit of one core of a capability-protected RV64
out-of-order processor. Each cycle it accepts two loads, one store address and one
store data beat, translates through the core's DTLB, keeps a 32 KB, 4-way write-back
data cache that is coherent with the private L2, and returns up to two load results.
It is built flat as one level, `lsu`, in ASAP7, with two `fakeram7_64x256` tag banks
and eight `fakeram_256x128` data banks, for 820 MHz at the slow corner and 850 MHz
after a timing ECO.

![Routed layout of the fourth route](runs/fourth_route_final.png)

The picture is the routed database of the fourth route, from the run in
`runs/fourth_route.rst` (RTL of c8e5dd5, flow of 02191b8; cells coloured by
unit, SRAMs in dark red, the detailed router's violation boxes after its
first pass in black). The specification is in `doc/` (start at
`doc/index.rst`), the run records in `runs/`.

## Targets and results

The RTL is frozen at c8e5dd5. Rows name the RTL and the flow commit that
their figure comes from; the fourth route is the run of the current flow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, placed | within 5% of 1.2195 ns (WNS no worse than -61 ps) | WNS -30.7 ps, TNS -31.4 ps, ideal clocks (c8e5dd5, b0de0eb) | `runs/fourth_route.rst` |
| Core clock after the clock tree | 1.2195 ns | WNS -26.9 ps, TNS -93.8 ps, propagated clocks, placement parasitics (9550b2f) | `runs/fourth_route.rst` |
| Core clock at global route | within 5% of 1.2195 ns before detailed routing | WNS -8.7 ps, TNS -19.3 ps after repair, router's parasitics (42db42a) | `runs/fourth_route.rst` |
| Core clock at sign-off, routed | 820 MHz (1.2195 ns) | not met: `signoff` slack gives setup WNS -52.5 ps at SS, 178 of 23,430 endpoints, after one detailed-route pass and no post-route repair (02191b8) | `runs/fourth_route.rst` |
| Core clock after ECO | 850 MHz (1.1765 ns) | not run on a routed database of this flow; the first pass to the GDS misses by 747.2 ps at 850 MHz | `runs/timing_850.rst` |
| Detailed-route violations | none | 26,087 after the first pass (02191b8); the run to convergence was stopped in its second pass | `runs/fourth_route.rst` |
| Hold at FF | no violation | not met: `signoff` on the fourth route gives -2.9 ps functional (1 endpoint) and -7.1 ps in shift mode (30 endpoints) (02191b8) | `runs/fourth_route.rst` |
| Hold buffers (review R12) | 5,000 to 10,000 | 7,385 after the tree, 129 in shift mode and 225 at global route, 7,739 in all (02191b8) | `runs/fourth_route.rst` |
| Core tree skew | register arrivals within 122 ps at SS | 165.9 ps at SS, 111.1 ps at FF (9550b2f) | `runs/fourth_route.rst` |
| Loads per cycle, conflict-free stream | at least 1.99 | 2.000 | bench `test=workload` |
| Load-to-use on a hit or forward | at most 6 cycles | 6 | bench `test=workload` |
| SLVT share of cells | at most 35% | 0% of 84,535 cells on the fourth route (LVT and RVT only; SLVT is left for the ECO) | `runs/fourth_route.rst` |
| Starting utilization | 56% | 55.97% (check_floorplan; same floorplan since the fifth placement) | `runs/fifth_placement.rst` |
| Outline | 1.3 : 1, die area at most 46,680 um2 | die 245.700 x 189.810 um (46,636 um2), core 241.380 x 185.490 um, 1.301 | `runs/fifth_placement.rst` |
| Overflow at global route | none | none on any layer after repair (02191b8) | `runs/fourth_route.rst` |
| Static IR drop per rail | at most 3% | not measured on a routed design of this flow: `signoff` ir could not run on the fourth route, whose netlist fails the workload (the scan reorder fault, fixed at 487a619). A scratch estimate on the placed design with the same feed points gives VDD 0.95% and VSS 0.75% (5.14% and 3.49% with the old grid, which `signoff` measured at 8.10% and 5.16%) | `runs/fourth_route.rst` |
| Size | about 50,000 cells, `SQ_DEPTH` 12 to 24 | 74,605 cells with buffers at `SQ_DEPTH` 12 (c8e5dd5) | `runs/sixth_placement.rst` |

Figures on paths through the SRAMs rest on their typical-only views and are
estimates. Rows that name sign-off come from `signoff` on the fourth route;
the others come from the flow's own reports.

## Status

Nothing is signed off. The fourth route took c8e5dd5 through a new power
grid, a spread placement, a clock tree with reordered scan chains and a
repaired global route without overflow, to one detailed-route pass, the GDS
and a partial `signoff` run (`runs/fourth_route.rst`). Every miss is in
`signoff/pending`. The design is one flat level, so the sign-off's own timing
is the flat timing.

- RTL freeze is declared at c8e5dd5, with the outline above (also in
  `doc/specification.rst`, Floorplan). Later RTL changes name their reason in
  the commit.
- The power grid now runs the M8 and M9 mesh across the banks and keeps the
  rails off them, placement spreads the logic at a density of 0.48, the scan
  chains are reordered by leaf clock net once the tree is built, and global
  route ends without overflow with every repair (`runs/fourth_route.rst`).
  Setup was -8.7 ps at global route, and hold repair needs 7,739 buffers,
  inside the budget of review R12.
- On the fourth route, a partial `signoff` run passes size, structure,
  placement, grid, crossings, design, macros, parasitics, corners, sdc,
  constrained and exceptions. It misses slack (setup -52.5 ps, hold -2.9
  and -7.1 ps), electrical (74 slew pins at SS) and clocks (clock slew at
  TT 79.7 ps against 60 on 19 pins, port skew 87.9 ps at the core reset
  synchronizer). It fails equiv and rtl: the scan reorder moved the input
  of a repair buffer that also drives logic, so 20 registers of load pipe
  1 differ. The reorder is fixed at 487a619 and a rebuilt tree passes
  equiv, but that tree is not routed yet. The drop and power checks could
  not run for the same reason. Routing, drc, lvs, bench, coverage, mutants
  and gatesim were not run on this database.
- The own checks pass on the routed database (floorplan, SLVT share,
  routing-layer settings and pins, scan chains), and the scan shift
  simulation passes on its netlist for all 16 chains.

Open:

- Detailed routing has not converged. The flow runs the router to
  convergence, but its second pass was slower than its first (44 minutes),
  so the fourth route stopped after one pass with 26,087 violations, more
  than half of them M2 end-of-line keep-outs and pin-access misses in the
  logic. The core grid's V2 to V4 stacks still draw about twice their share.
- The core tree's register arrivals spread 165.9 ps at SS against the 122 ps
  of the specification: the tree builder delays the free-running registers
  past the gated ones, and one leaf of 30 registers arrives 60 ps after the
  rest.
- The tree and global route of the fixed flow (487a619) are built and
  equivalent, without overflow at -16.0 ps, and wait for their detailed
  route (`runs/fourth_route.rst`).
- Post-route repair on sign-off's extracted parasitics is a stage of the
  flow (`make post-route`), run so far only to its global route on the
  fourth route's database (`runs/post_route.rst`).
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
| `make cts`, `make route`, `make post-route`, `make final`, `make gds` | the clock trees with scan reorder and hold repair in both modes, global route with repair and detailed routing, repair on sign-off's extracted parasitics with an incremental route, fill and the final database, and the GDS |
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
