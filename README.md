# Ouse-LSU

Ouse-LSU is the load-store unit of one core of a capability-protected RV64
out-of-order processor. Each cycle it accepts two loads, one store address and one
store data beat, translates through the core's DTLB, keeps a 32 KB, 4-way write-back
data cache that is coherent with the private L2, and returns up to two load results.
It is built flat as one level, `lsu`, in ASAP7, with two `fakeram7_64x256` tag banks
and eight `fakeram_256x128` data banks, for 820 MHz at the slow corner and 850 MHz
after a timing ECO.

![Layout after the clock tree](runs/second_route_clock_tree.png)

The picture is the design after its clock tree, from the run in
`runs/second_route.rst` (RTL of 91cdb35; cells coloured by unit, SRAMs in
dark red). The specification is in `doc/` (start at `doc/index.rst`), the run
records in `runs/`.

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
| Core clock at sign-off, routed | 820 MHz (1.2195 ns) | not reached: detailed route has not finished | |
| Core clock after ECO | 850 MHz (1.1765 ns) | not run | |
| Hold at FF | no violation | +15.9 ps at global route after repair, functional mode (8140dcf); +9.9 ps functional and +10.0 ps shift mode after the tree, 10 ps margin (c8e5dd5) | `runs/second_route.rst`, `runs/third_clock_tree.rst` |
| Hold buffers (review R12) | 5,000 to 10,000 | 10,778 at the tree and 95 in shift mode, with a 10 ps margin (c8e5dd5); 13,376 and 4,390 with 20 ps (91cdb35) | `runs/third_clock_tree.rst`, `runs/second_route.rst` |
| Loads per cycle, conflict-free stream | at least 1.99 | 2.000 | bench `test=workload` |
| Load-to-use on a hit or forward | at most 6 cycles | 6 | bench `test=workload` |
| SLVT share of cells | at most 35% | 0% (LVT 36.5%, RVT 63.5% after synthesis, c8e5dd5) | `runs/sixth_placement.rst` |
| Starting utilization | 56% | 55.97% (check_floorplan on the fifth placement; same floorplan since) | `runs/fifth_placement.rst` |
| Outline | 1.3 : 1 | die 245.700 x 189.810 um, core 241.380 x 185.490 um (44,774 um2), 1.301 | `runs/fifth_placement.rst` |
| Overflow at global route | none around the tag banks and in the bank channels | none on any layer (8140dcf); 91cdb35 kept 62 at the west pin edge after 81 extra rounds, none at the banks | `runs/second_route.rst` |
| Static IR drop per rail | at most 3% | not run | |
| Size | about 50,000 cells, `SQ_DEPTH` 12 to 24 | 74,605 cells with buffers at `SQ_DEPTH` 12 (c8e5dd5) | `runs/sixth_placement.rst` |

Figures on paths through the SRAMs rest on their typical-only views and are
estimates. `signoff` itself has not judged any timing figure above: they come
from the flow's own reports.

## Status

Nothing is signed off, and no routed database exists yet. The design is one
flat level, so the sign-off's own timing is the flat timing.

- RTL freeze is declared at c8e5dd5, with the outline above (also in
  `doc/specification.rst`, Floorplan). Later RTL changes name their reason in
  the commit.
- The RTL passes the bench's eleven runs, coverage (90% bars) and mutants (28
  of 30, 20 of 20 in control logic) in `signoff`, and CI runs all three.
- Placed timing meets the 5% bar: WNS -4.5 ps at c8e5dd5, after the report
  pick of the load queue became two log-depth searches
  (`runs/sixth_placement.rst`).
- On the global-route database of 8140dcf, `signoff` passed size, structure,
  crossings, equivalence with the synthesized netlist, `rtl` against the
  frozen RTL, and gate-level simulation (`runs/second_route.rst`).
- The flow runs through synthesis, floorplan, scan flop swap, timing-driven
  placement, scan stitching into 16 chains, the clock trees, hold repair in
  both modes and global routing.

Open:

- Detailed routing has not finished on any database: the 8140dcf route ended
  its first pass with 47,984 violations, mostly on M2, and was stopped in its
  second pass (90%, 19,431 violations). So the GDS, the full sign-off in both modes, the
  power and IR-drop checks, the scan shift simulation on the routed netlist
  and the routed own checks have not run. `make signoff` is the command that
  runs them. The misses known so far are in `signoff/pending`.
- The 91cdb35 database did not clear global-route overflow at the west pin
  edge, where the port buffers of the west pins sit.
- Hold repair adds 10,873 buffers with the 10 ps margin, still over the
  budget of review R12. Two thirds of the misses at 20 ps were scan hops and
  a fifth input ports (`runs/clock_tree_hold_study.rst`). Whether 10 ps holds
  through routing is not known yet.
- The tree builder moves the core clock mux into the middle of the block,
  over the clock slew limit (review R30). The clock tree script now puts it
  back beside the ports, which cleared the misses at the tree
  (`runs/third_clock_tree.rst`), but leaves one data net in bank control at
  374 ps of slew against 320 ps.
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
