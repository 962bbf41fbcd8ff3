# Ouse-LSU

Ouse-LSU is the load-store unit of one core of a capability-protected RV64
out-of-order processor. Each cycle it accepts two loads, one store address and one
store data beat, translates through the core's DTLB, keeps a 32 KB, 4-way write-back
data cache that is coherent with the private L2, and returns up to two load results.
It is built flat as one level, `lsu`, in ASAP7, with two `fakeram7_64x256` tag banks
and eight `fakeram_256x128` data banks, for 820 MHz at the slow corner and 850 MHz
after a timing ECO.

![Final layout of the sixth route](runs/sixth_route_final.png)

The picture is the final database of the sixth route with the port skew
step, from the runs in `runs/sixth_route.rst` and `runs/rail_stacks.rst`
(RTL of c8e5dd5, flow of 008ef94; cells coloured by unit, SRAMs in dark
red). Its detailed route converged with no violation.
The specification is in `doc/` (start at `doc/index.rst`), the run records
in `runs/`.

## Targets and results

The RTL is frozen at c8e5dd5. Rows name the flow commit that their figure
comes from. Rows that name `signoff` come from the full sign-off runs with
`--record` on the sixth route's final database after the port skew step
(flow 008ef94, run on fb194ac) and on its 850 MHz ECO round; the others come
from the flow's own reports.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, placed | within 5% of 1.2195 ns (WNS no worse than -61 ps) | WNS -30.7 ps, TNS -31.4 ps, ideal clocks (b0de0eb) | `runs/fourth_route.rst` |
| Core clock at global route | within 5% of 1.2195 ns before detailed routing | WNS -17.5 ps, TNS -26.4 ps (5a5589a) | `runs/fourth_clock_tree.rst` |
| Core clock at sign-off, routed | 820 MHz (1.2195 ns) | met: `signoff` setup +5.0 ps at SS after the post-route repair by Vt swap (008ef94); -54.5 ps before it, by the stage's own timing on sign-off's parasitics | `runs/rail_stacks.rst` |
| Core clock after ECO | 850 MHz (1.1765 ns) | met: `signoff` slack passes on the 850 MHz configuration after round 1, +2.3 ps at SS by the round's own timing, 422 Vt swaps, 0.498% of the instances touched (008ef94) | `runs/eco_rounds.rst` |
| Detailed-route violations | none | 0 after eight passes in 2 h 57 min; `signoff` routing, drc and lvs pass | `runs/sixth_route.rst` |
| Hold at SS, TT and FF | no violation | met in both modes at every corner, +2.0 ps at the worst (`signoff` slack, 008ef94) | `runs/rail_stacks.rst` |
| Hold buffers (review R12) | 5,000 to 10,000 | 6,395 after the tree, 17 in shift mode and 393 at global route, 6,805 in all (5a5589a) | `runs/fourth_clock_tree.rst` |
| Core tree skew | register arrivals within 122 ps at SS | 62.9 ps at SS and 53.7 ps at FF at the tree; `signoff` clock skew 66.2 ps routed (008ef94) | `runs/fourth_clock_tree.rst`, `runs/rail_stacks.rst` |
| Port register skew | within 5% of the period (61.0 ps) of the mean at each corner | met: 44.9 ps at SS, 40.3 ps at TT, 39.7 ps at FF (`signoff` clocks, 008ef94); 70.5 ps at SS before the post-route port skew step | `runs/rail_stacks.rst` |
| Clock slew | at most 60 ps at TT | 40.3 ps (008ef94) | `runs/rail_stacks.rst` |
| Loads per cycle, conflict-free stream | at least 1.99 | 2.000 | bench `test=workload` |
| Load-to-use on a hit or forward | at most 6 cycles | 6 | bench `test=workload` |
| SLVT share of cells | at most 35% | 0.238% (202 of 84,751 cells) at 820 MHz; 0.736% (624) after the 850 MHz ECO round (008ef94) | `runs/rail_stacks.rst`, `runs/eco_rounds.rst` |
| Starting utilization | 56% | 55.97% (check_floorplan; same floorplan since the fifth placement) | `runs/fifth_placement.rst` |
| Outline | 1.3 : 1, die area at most 46,680 um2 | die 245.700 x 189.810 um (46,636 um2), core 241.380 x 185.490 um, 1.301 | `runs/fifth_placement.rst` |
| Overflow at global route | none | none on any layer after repair (5a5589a) | `runs/fourth_clock_tree.rst` |
| Static IR drop per rail | at most 3% | not met: VDD 3.60% at 820 MHz and 3.73% at 850 MHz, VSS passes (`signoff` ir, 008ef94); 1.50% with the seven rail stacks that the grid generator drops, whose route did not converge | `runs/rail_stacks.rst`, `runs/eco_rounds.rst` |
| Power on the workload at TT | | 66.72 mW at 820 MHz, 67.98 mW at 850 MHz (`signoff` power, 008ef94) | `runs/rail_stacks.rst`, `runs/eco_rounds.rst` |
| Size | about 50,000 cells, `SQ_DEPTH` 12 to 24 | 74,605 cells with buffers at `SQ_DEPTH` 12 (c8e5dd5) | `runs/sixth_placement.rst` |

Figures on paths through the SRAMs rest on their typical-only views and are
estimates.

## Status

Nothing is signed off. The 820 MHz database ends `SIGNOFF OPEN` with 27
checks passing and one open, the static IR drop, which is listed in
`signoff/pending`. It is the sixth route (`runs/sixth_route.rst`): c8e5dd5
through the placement of the fifth route, the clock tree stage and a
detailed route that converged with no violation, then the post-route
repair by Vt swap with its new port skew step, to the GDS and a full
`signoff` run with `--record` (`runs/rail_stacks.rst`). The design is one
flat level, so the sign-off's own timing is the flat timing.

- RTL freeze is declared at c8e5dd5, with the outline above (also in
  `doc/specification.rst`, Floorplan). Later RTL changes name their reason in
  the commit.
- The post-route repair changes cells by Vt flavour only, which keeps every
  routed wire valid, so it needs no router (`runs/post_route.rst`). Each of
  its sessions times one corner and one mode the way sign-off does. Its
  first step swaps to SLVT the clock cells above port registers that arrive
  late, which brought the port skew from 70.5 ps to 44.9 ps at SS.
- On the 820 MHz database `signoff` passes slack (setup and hold at every
  corner in both modes), clocks, electrical, routing, drc, lvs, equiv, rtl,
  power, size, placement, structure, grid, design, crossings, bench,
  coverage, gatesim, mutants, corners, parasitics, macros, sdc, constrained,
  exceptions and goals. The own checks pass on it, and the scan shift
  simulation shifts all 16 chains.
- The 850 MHz ECO round swaps Vt flavours only (`runs/eco_rounds.rst`): 422
  swaps, 0.498% of the instances, setup +2.3 ps at SS by its own timing, and
  its touch, SLVT share and equivalence checks pass. Its `signoff` run with
  `--record` ends `SIGNOFF OPEN` with 27 checks passing, frozen, slack,
  clocks, equiv and goals among them, and two open: the same drop (VDD
  3.73% with the workload at 850 MHz) and the sdc item below.
- The hand-off views of both revisions are built by `make views`
  (`runs/views.rst`). The model session now times each output flat for the
  Liberty model's clock-to-output tables, since the stock tables leave out
  the output wires' resistance. Every read-back check passes at SS, TT and
  FF for both revisions.

Open:

- Static IR drop on VDD is 3.60% against 3%, on the rail under the tag
  banks whose stacks to M5 the grid generator drops (PDN-0195). Adding the
  seven stacks on the routed database gave 1.50%, but routing the 33 nets
  beside them again did not converge: the router, reading the routed clock
  wires back, holds them to their non-default spacing and found 928
  violations that it could not clear (`runs/rail_stacks.rst`). The fix left
  is in the grid before placement, with a new route.
- The 850 MHz configuration's sdc item: the locked limits fix the setup
  uncertainty at 36.6 ps in every configuration against 35.3 ps at 850 MHz
  (`signoff/pending`).
- Review finding R28 (atomic operations between cores) is open with no fix.
  It needs new ports. See `doc/design_review.rst` for the others.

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
| `make cts`, `make route`, `make post-route`, `make final`, `make gds` | the clock trees with scan reorder, balancing and hold repair in both modes, global route with repair and detailed routing, repair by Vt swap on sign-off's extracted parasitics (port skew, slew and setup at SS, hold at every corner in both modes), fill and the final database (of the post-route stage's database, or of the detailed route with `FINISH_INPUT=5_2_route`), and the GDS |
| `make clock-skew` | the core clock's arrivals at every register on the tree database |
| `make views` | the hand-off views of the final database (GDS, LEF, Liberty, netlist, SPEF and SDC at SS, TT and FF) with their read-back checks |
| `make -f eco/eco.mk eco-round` | an 850 MHz ECO round by Vt swap on the final database, with its touch count, SLVT share and equivalence checks |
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
