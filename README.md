# Ouse-LSU

Ouse-LSU is the load-store unit of one core of a capability-protected RV64
out-of-order processor. Each cycle it accepts two loads, one store address and one
store data beat, translates through the core's DTLB, keeps a 32 KB, 4-way write-back
data cache that is coherent with the private L2, and returns up to two load results.
It is built flat as one level, `lsu`, in ASAP7, with two `fakeram7_64x256` tag banks
and eight `fakeram_256x128` data banks, for 820 MHz at the slow corner and 850 MHz
after a timing ECO.

![Routed layout of the first pass](runs/third_route_final.png)

The picture is the routed database of the first pass to the GDS, from the
run in `runs/third_route.rst` (RTL of c8e5dd5; cells coloured by unit,
SRAMs in dark red, the detailed router's violation boxes in black). The
specification is in `doc/` (start at `doc/index.rst`), the run records in
`runs/`.

## Targets and results

The RTL is frozen at c8e5dd5. Its load queue differs from that of 91cdb35 only
in two head-slot registers that became wires (proved equal), and from that of
8140dcf by the report pick and ready logic of the sixth placement (proved
equal, and `signoff rtl` passes between the 8140dcf netlist and the frozen
RTL). Each row names the RTL that its figure comes from.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, placed | within 5% of 1.2195 ns (WNS no worse than -61 ps) | WNS -4.5 ps, TNS -8.1 ps, ideal clocks (c8e5dd5); -6.2 ps (91cdb35) | `runs/sixth_placement.rst` |
| Core clock after the clock tree | 1.2195 ns | WNS -38.4 ps, TNS -73.3 ps, propagated clocks, placement parasitics (c8e5dd5) | `runs/third_clock_tree.rst` |
| Core clock at global route | 1.2195 ns | WNS -134.2 ps, TNS -702.5 ps, router's parasitics (8140dcf); 91cdb35 did not finish global route | `runs/second_route.rst` |
| Core clock at sign-off, routed | 820 MHz (1.2195 ns) | not met: `signoff` slack gives setup WNS -705.5 ps at SS, 814 of 23,430 endpoints, on the first pass (one detailed-route pass, no repair after the tree, c8e5dd5) | `runs/third_route.rst` |
| Core clock after ECO | 850 MHz (1.1765 ns) | not run | |
| Detailed-route violations | none | 53,073 after the one pass of the first pass to the GDS (c8e5dd5) | `runs/third_route.rst` |
| Hold at FF | no violation | `signoff` on the first pass: -24.5 ps functional (121 endpoints), -25.8 ps shift mode (142) (c8e5dd5); +9.9 ps and +10.0 ps after the tree with the 10 ps margin | `runs/third_route.rst`, `runs/third_clock_tree.rst` |
| Hold buffers (review R12) | 5,000 to 10,000 | 10,778 at the tree and 95 in shift mode, with a 10 ps margin (c8e5dd5); 13,376 and 4,390 with 20 ps (91cdb35) | `runs/third_clock_tree.rst`, `runs/second_route.rst` |
| Loads per cycle, conflict-free stream | at least 1.99 | 2.000 | bench `test=workload` |
| Load-to-use on a hit or forward | at most 6 cycles | 6 | bench `test=workload` |
| SLVT share of cells | at most 35% | 0% (LVT 36.5%, RVT 63.5% after synthesis, c8e5dd5) | `runs/sixth_placement.rst` |
| Starting utilization | 56% | 55.97% (check_floorplan on the fifth placement; same floorplan since) | `runs/fifth_placement.rst` |
| Outline | 1.3 : 1 | die 245.700 x 189.810 um, core 241.380 x 185.490 um (44,774 um2), 1.301 | `runs/fifth_placement.rst` |
| Overflow at global route | none around the tag banks and in the bank channels | 37 after 30 extra rounds at data banks 3 to 5, none at the tag banks (c8e5dd5); none on any layer (8140dcf) | `runs/third_route.rst`, `runs/second_route.rst` |
| Static IR drop per rail | at most 3% | `signoff` ir on the first pass: VDD 8.10%, VSS 5.16%, worst at data banks 4 and 5 (c8e5dd5) | `runs/third_route.rst` |
| Size | about 50,000 cells, `SQ_DEPTH` 12 to 24 | 74,605 cells with buffers at `SQ_DEPTH` 12 (c8e5dd5) | `runs/sixth_placement.rst` |

Figures on paths through the SRAMs rest on their typical-only views and are
estimates. Rows that name `signoff` come from its run on the first pass to
the GDS; the others come from the flow's own reports.

## Status

Nothing is signed off. A first pass of c8e5dd5 has reached the GDS, and the
full `signoff` run has judged it in both modes (`runs/third_route.rst`,
`runs/signoff.csv`); every miss is in `signoff/pending`. The design is one
flat level, so the sign-off's own timing is the flat timing.

- RTL freeze is declared at c8e5dd5, with the outline above (also in
  `doc/specification.rst`, Floorplan). Later RTL changes name their reason in
  the commit.
- The first pass is dirty by design, to reach every stage in one session:
  the global route keeps its 37 overflow, no repair runs after the clock
  tree, and the detailed router stops after one pass (the settings under
  "First pass to the GDS" in `flow/config.mk`).
- On it, `signoff` passes lock, size, placement, structure, design, grid,
  equivalence with the synthesized netlist, `rtl` against the frozen RTL,
  parasitics, corners, crossings, macros, bench, coverage, mutants,
  gatesim, power, exceptions, constrained, sdc and goals: 21 checks.
- It misses slack (setup -705.5 ps at SS; hold -24.5 ps at FF), electrical
  (690 pins over the slew limit, 13 over capacitance), lvs (2,307 shorts
  traced), ir (VDD 8.10%, VSS 5.16%), clocks (clock slew at TT up to 140 ps
  against 60), routing (38,550 rule violations and 7,158 shorts, no open)
  and drc (2,060 markers in 20 rules on 100 of 500 windows).
- The own checks pass on the routed database except the routing-layer
  check: 301 signal nets have M1 wire beyond the via on their own pins, the
  router's planar pin access. The scan shift simulation passes on the
  routed netlist for all 16 chains, and the self-tests of both fail on their
  bad inputs as they must.

Open:

- Detailed routing has not converged: one pass left 53,073 violations. A
  third of those in the logic lie within 0.6 um of the core grid's M5
  straps, whose V2 to V4 stacks meet every M2 rail; more passes and sparser
  stacks are the next levers.
- The global route keeps 37 overflow over data banks 3 to 5, where M6 is the
  only horizontal layer and the bank grid's M6 stubs block it in a band.
  The bank control nets wind around it, and those detours set the slack
  and slew misses: the same tree with repair at global route reached
  -32.1 ps, and its last incremental route put it back at -359.6 ps
  (`runs/third_route.rst`).
- Hold repair adds 10,873 buffers with the 10 ps margin, still over the
  budget of review R12 (`runs/clock_tree_hold_study.rst`).
- The static drop misses the 3% limit at the data banks (review R13); its
  cause is not analysed.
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
| `make test` | the CI: lock, bench, coverage and mutants, the flow through scan stitching with its constraint and chain checks and the early sign-off, the floorplan check and the self-tests of the floorplan and four-state checks |
| `make bench` | the bench's eleven runs through `signoff` |
| `make place` | synthesis, floorplan, macros, pins, power grid, taps, scan flop swap, timing-driven global placement, scan stitching, legalization and setup repair |
| `make cts`, `make route`, `make final`, `make gds` | the clock trees with hold repair in both modes, global and detailed routing, fill and the final database, and the GDS |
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
