# Ouse-LSU

Ouse-LSU is the load-store unit of one core of a capability-protected RV64
out-of-order processor. Each cycle it accepts two loads, one store address and one
store data beat, translates through the core's DTLB, keeps a 32 KB, 4-way write-back
data cache that is coherent with the private L2, and returns up to two load results.
It is built flat as one level, `lsu`, in ASAP7, with two `fakeram7_64x256` tag banks
and eight `fakeram_256x128` data banks, for 820 MHz at the slow corner and 850 MHz
after a timing ECO.

![Placed layout](runs/timing_driven_placement.png)

The picture is the placed design of run `timing_driven_placement` (cells coloured by
unit, SRAMs in dark red). The specification is in `doc/` (start at `doc/index.rst`),
the run records in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, placed | within 5% of 1.2195 ns (WNS no worse than -61 ps) | WNS -4.4 ps, TNS -11.5 ps, ideal clocks (commit b609a9f) | `runs/third_placement.rst` |
| Core clock at sign-off, routed | 820 MHz (1.2195 ns) | not yet run | |
| Core clock after ECO | 850 MHz (1.1765 ns) | not yet run | |
| Hold at FF | no violation | not yet run (no clock tree yet) | |
| Loads per cycle, conflict-free stream | at least 1.99 | 2.000 | bench `test=workload` |
| Load-to-use on a hit or forward | at most 6 cycles | 6 | bench `test=workload` |
| SLVT share of cells | at most 35% | 0% at placement (LVT and RVT only) | `runs/first_synthesis.rst` |
| Starting utilization | 56% | 55.98% | `runs/first_placement.rst` |
| Outline | 1.3 : 1 | 1.299 (core 244.0 x 187.9 um at `SQ_DEPTH` 16) | `runs/first_placement.rst` |
| Overflow at global route | none around the tag banks and in the bank channels | none anywhere | `runs/timing_driven_placement.rst` |
| Static IR drop per rail | at most 3% | not yet run | |
| Size | about 50,000 cells, `SQ_DEPTH` 12 to 24 | 68,248 logic cells at `SQ_DEPTH` 16; depth 12 chosen | `runs/first_synthesis.rst` |

Placed figures are at `SQ_DEPTH` 16, before the depth is set to 12. Figures on paths through the SRAMs rest on their typical-only views
and are estimates.

## Status

Nothing is signed off. The trial netlist is placed: the RTL, bench, protocol models,
constraints and the flow through detailed placement are in place. Open, each listed
in `signoff/pending` with its figure or in `doc/design_review.rst`:

- Ten of the bench's eleven runs pass. In `test=bank_conflicts` a load woken by
  `dtlb_wake` while twelve woken loads compete with a stream of row
  read-modify-writes returns 52 cycles after the wake, against the interface's 50.
  While a run fails, the mutant check cannot run; at the last passing bench it
  caught 21 of 30 mutants, under the bar of 26.
- `SQ_DEPTH` is 16 in the RTL. Depth 12 comes nearest the planned size and is
  chosen (`runs/first_synthesis.rst`), but at depth 12 the random run stops on a
  known limit of the bench's lookup bookkeeping in a flush cycle, so the change
  waits for that fix.
- A sweep of the random run over seeds 1 to 140 failed 43 seeds, 40 on limits of
  the bench's own models (eviction history, lookup bookkeeping in a flush cycle)
  and 3 on finding R23, whose fix is a rule for the reorder buffer that the bench
  does not model yet.
- CI places for wire length only; the placed timing comes from `make route-trial`,
  whose placement is timing-driven.
- Clock tree, scan stitching, routing, GDS, power, IR drop and the full sign-off
  have not run.

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only
`SIGNOFF PASS` is signed off. It also needs OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`) and its ASAP7 platform, Yosys with its slang front end, OpenSTA,
Verilator, Icarus Verilog, KLayout and, for `make model`, Rumur (Debian package
`rumur`).

## Use

| Command | What it does |
|---|---|
| `make test` | the CI: lock, bench and mutants, the flow through global placement with its constraint checks and the early sign-off, the floorplan check and the self-tests of the own checks |
| `make bench` | the bench's eleven runs through `signoff` |
| `make place` | synthesis, floorplan, macros, pins, power grid, taps, scan flop swap, timing-driven global placement, legalization and setup repair |
| `make route-trial` | a trial global route with the usage of the watched regions |
| `make model` | the two Murphi protocol models (outside CI) |
| `make xcheck` | the four-state check that no control output is unknown after reset |

Build output goes to `build/`.

## Test

    make test

CI runs the same command from `.ci/run`. It places for wire length only, because it
judges constraints and the floorplan and not slack; `make place` is timing-driven.
