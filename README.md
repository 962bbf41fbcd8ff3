# Ouse-LSU

Ouse-LSU is the load-store unit of one core of a capability-protected RV64
out-of-order processor. Each cycle it accepts two loads, one store address and one
store data beat, translates through the core's DTLB, keeps a 32 KB, 4-way write-back
data cache that is coherent with the private L2, and returns up to two load results.
It is built flat as one level, `lsu`, in ASAP7, with two `fakeram7_64x256` tag banks
and eight `fakeram_256x128` data banks, for 820 MHz at the slow corner and 850 MHz
after a timing ECO.

![Layout after the clock tree](runs/clock_tree.png)

The picture is the design after its clock tree, from the run in
`runs/second_clock_tree.rst` (RTL of 5f0c47a; cells coloured by unit, SRAMs in
dark red). The specification is in `doc/` (start at `doc/index.rst`), the run
records in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, placed | within 5% of 1.2195 ns (WNS no worse than -61 ps) | WNS -82.0 ps, TNS -261.5 ps, ideal clocks (5f0c47a) | `runs/fifth_placement.rst` |
| Core clock after the clock tree | 1.2195 ns | WNS -99.7 ps, TNS -677.5 ps, propagated clocks, placement parasitics | `runs/second_clock_tree.rst` |
| Core clock at global route | 1.2195 ns | WNS -123.7 ps, TNS -771.9 ps, router's parasitics | `runs/first_global_route.rst` |
| Core clock at sign-off, routed | 820 MHz (1.2195 ns) | not reached: no detailed route | |
| Core clock after ECO | 850 MHz (1.1765 ns) | not run | |
| Hold at FF | no violation | 18.7 ps at global route after repair (functional mode); 19.3 ps in shift mode after the tree | `runs/first_global_route.rst` |
| Hold buffers (review R12) | 5,000 to 10,000 | 13,198 at the tree and 4,472 in shift mode | `runs/second_clock_tree.rst` |
| Loads per cycle, conflict-free stream | at least 1.99 | 2.000 | bench `test=workload` |
| Load-to-use on a hit or forward | at most 6 cycles | 6 | bench `test=workload` |
| SLVT share of cells | at most 35% | 0% (LVT 36.0%, RVT 64.0% after synthesis) | `runs/fifth_placement.rst` |
| Starting utilization | 56% | 55.97% (check_floorplan on the fifth placement) | `runs/fifth_placement.rst` |
| Outline | 1.3 : 1 | core 241.380 x 185.490 um, 1.301 | `runs/fifth_placement.rst` |
| Overflow at global route | none around the tag banks and in the bank channels | none on any layer after the tree, after 19 extra iterations | `runs/first_global_route.rst` |
| Static IR drop per rail | at most 3% | not run | |
| Size | about 50,000 cells, `SQ_DEPTH` 12 to 24 | 74,746 cells with buffers at `SQ_DEPTH` 12 | `runs/fifth_placement.rst` |

Figures on paths through the SRAMs rest on their typical-only views and are
estimates. `signoff` itself has not judged any timing figure above: they come
from the flow's own reports.

## Status

Nothing is signed off, and no routed database exists yet. The RTL with
`SQ_DEPTH` 12 passes the bench's eleven runs, coverage (90% bars) and mutants
(28 of 30, 20 of 20 in control logic) in `signoff`, and `signoff crossings`
passed on a placed database. The flow runs through synthesis, floorplan, scan
flop swap, timing-driven placement, scan stitching into 16 chains, the clock
trees, hold repair in both modes and global routing with no overflow. On the
clock-tree database, `signoff` passed size, structure, equivalence with the
synthesized netlist, crossings and gate-level simulation (bench on the
synthesized netlist and on the clock-tree database's netlist), and failed
`rtl`: 111 registers of the load queue differ from the RTL in its proof and
random runs, which the bench does not show. The scan shift simulation passes
on all 16 chains of the clock-tree netlist. Open:

- Setup is -123.7 ps at global route, on the paths from the invalidation's
  line search, the store broadcast and load pipe LS5 into
  `rob_violation_lq_index`, which no stage of the flow could repair
  (`runs/first_global_route.rst`). The tree's skew between gated and ungated
  branches drove hold repair to 17,670 buffers (`runs/second_clock_tree.rst`).
- Detailed routing, antenna repair, fill and the GDS have not completed on
  this RTL, so the full sign-off, the power and IR-drop checks, the scan shift
  simulation on the routed netlist and the routed own checks have not run.
  `make signoff` is the command that runs them.
- RTL freeze is not declared, because the report index path above still calls
  for an RTL change.
- Review finding R28 (atomic operations between cores) is open with no fix.
  It needs new ports. R11, R12, R13 and R22 are open (`doc/design_review.rst`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only
`SIGNOFF PASS` is signed off. It also needs OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`) and its ASAP7 platform, Yosys with its slang front end, OpenSTA,
Verilator, Icarus Verilog, KLayout and, for `make model`, Rumur (Debian package
`rumur`).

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
