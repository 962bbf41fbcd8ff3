# Ouse-LSU

Ouse-LSU is the load-store unit of one core of a capability-protected RV64
out-of-order processor. Each cycle it accepts two loads, one store address and one
store data beat, translates through the core's DTLB, keeps a 32 KB, 4-way write-back
data cache that is coherent with the private L2, and returns up to two load results.
It is built flat as one level, `lsu`, in ASAP7, with two `fakeram7_64x256` tag banks
and eight `fakeram_256x128` data banks, for 820 MHz at the slow corner and 850 MHz
after a timing ECO.

![Final layout of main at 820 MHz](runs/seventeenth_route_final.png)

The picture is main's final 820 MHz database, drawn on the seventeenth
route (`runs/seventeenth_route.rst`), the `make signoff` of a clean
checkout of 85ba8dd; cells coloured by unit, SRAMs in dark red. Its
detailed route converged with no violation. The specification is in
`doc/` (start at `doc/index.rst`), the run records in `runs/`.

## Targets and results

The table is main's. Rows that name `signoff` come from one
`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of 85ba8dd with
an empty `build/` (the seventeenth route, `runs/seventeenth_route.rst`):
the 820 MHz database and its sign-off, then ECO round 1 and the 850 MHz
sign-off. The commits after 85ba8dd change only documents and
`runs/signoff.csv`. The other rows come from the flow's own reports and
name their run and commit. Release 1.1's figures are in
`runs/twelfth_route.rst`.

| Target | Specification | 820 MHz revision (85ba8dd) | 850 MHz revision (85ba8dd) | Run |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV | 820 MHz (1.2195 ns); 850 MHz (1.1765 ns) after ECO | met: setup +3.7 ps (`signoff` slack) | met: setup +2.0 ps (`signoff` slack), from -38.0 ps on 249 endpoints before the round | `runs/seventeenth_route.rst` |
| Core clock placed and at global route | within 5% of 1.2195 ns before detailed routing | WNS -15.9 ps, TNS -29.7 ps placed; WNS 0.0 ps at global route | | `runs/seventeenth_route.rst` |
| Hold at SS, TT and FF, both modes | no violation | met, +0.6 ps at the worst (FF, shift mode; +4.4 ps functional) | met, +0.6 ps at the worst (FF, shift mode; +4.4 ps functional) | `runs/seventeenth_route.rst` |
| ECO share | at most 4% of instances | | 502 of 85,646, 0.586% (Vt swaps only; own count) | `runs/seventeenth_route.rst` |
| Detailed-route violations | none | 0 after eight passes (1 h 45 min); `signoff` routing, drc and lvs pass | routing, drc and lvs pass | `runs/seventeenth_route.rst` |
| Overflow at global route | none | none on any layer | | `runs/seventeenth_route.rst` |
| Hold buffers (review R12) | 5,000 to 10,000 | 6,149 after the tree, 38 in shift mode and 335 at global route, 6,522 in all | | `runs/seventeenth_route.rst` |
| Core tree skew | register arrivals within 122 ps at SS | 62.9 ps at SS at the tree (5a5589a, `runs/fourth_clock_tree.rst`); `signoff` clock skew 67.4 ps routed | unchanged (clock tree frozen) | `runs/seventeenth_route.rst` |
| Port register skew | within 5% of the period of the mean at each corner | 39.3 ps (`signoff` clocks, limit 61.0 ps) | 39.3 ps (limit 58.8 ps) | `runs/seventeenth_route.rst` |
| Clock slew | at most 60 ps at TT | 46.1 ps | 46.1 ps | `runs/seventeenth_route.rst` |
| Data slew | at most the Liberty's 320 ps at every corner | met (`signoff` electrical; worst 297.6 ps at SS) | met (`signoff` electrical) | `runs/seventeenth_route.rst` |
| Static IR drop per rail | at most 3% | 1.40% (9.8 mV), workload at 820 MHz | 1.45% (10.2 mV), workload at 850 MHz | `runs/seventeenth_route.rst` |
| Power on the workload at TT | | 67.45 mW | 68.73 mW | `runs/seventeenth_route.rst` |
| SLVT share of cells | at most 35% | 0.239% (205 of 85,636) | 0.824% (706 of 85,636) | `runs/seventeenth_route.rst` |
| Loads per cycle, conflict-free stream | at least 1.99 | 2.000 (`signoff` bench) | 2.000 | bench `test=workload` |
| Load-to-use on a hit or forward | at most 6 cycles | 6 (`signoff` bench) | 6 | bench `test=workload` |
| Starting utilization | 56% | 56.26% (own floorplan check) | | `runs/seventeenth_route.rst` |
| Outline | 1.3 : 1, die area at most 46,680 um2 | 46,671.9 um2, core aspect 1.299 (`signoff` figures, own floorplan check) | unchanged | `runs/signoff.csv` |
| Size | about 50,000 cells, `SQ_DEPTH` 12 to 24 | 75,396 cells after synthesis at `SQ_DEPTH` 12; 85,636 routed with tree, hold and repair buffers | 85,636 | `runs/sixth_placement.rst`, `runs/seventeenth_route.rst` |

Figures on paths through the SRAMs rest on their typical-only views and are
estimates.

## Status

**Main is signed off at 820 MHz.** On the seventeenth route, `make
signoff` on a clean checkout of 85ba8dd, `signoff run signoff/lsu.toml`
ends `SIGNOFF PASS lsu: 27 passed`; its lock item read "not applicable",
since that clone had no locked limits beside it when the run started, and
`signoff lock` there ends `LOCK PASS`. The own checks, their self-tests,
the scan shift simulation through all 16 chains and the four-state check
pass on the same database. Its 850 MHz revision, ECO round 1 on that
database, ends `SIGNOFF OPEN lsu_850: 28 passed; open: sdc`, the lock
compared: every check passes (setup +2.0 ps, hold, frozen, ir, clocks,
equiv and goals among them) but the one item that `signoff/pending` lists
(below), so it is not signed off. `--record` renewed both rows of
`runs/signoff.csv` from this route.

Since release 1.1 the miss unit takes its
row operations in a new order, so that every invalidation credit comes
within 64 cycles of its transfer (205ac01, `test=invalidation_bound`),
while installs and claims keep their turns under a flood of invalidations
(c4c9939, `test=invalidation_flood`, and `test=invalidation_storm`).
A freed MSHR now goes to the drain's ownership request once it has waited
16 cycles, and otherwise to the oldest load waiting for one or an older
load, which holds a reservation until it allocates, merges or 32 cycles
with a free MSHR pass (c70a812, `test=mshr_progress`,
`test=reservation_release`, `test=reservation_order`).
The writeback buffer is now released after its last beat, and the next
message is read into it while the L2 returns the `l2_wb` credits; a
message starts only with every credit back (59a217a). The credit bound
then holds for an L2 that returns each `l2_wb` credit within 8 cycles of
its beat, which the interface now states (`test=invalidation_credit_delay`,
worst credit 47 cycles at 7 cycles of credit latency). The bench's L2
applies each writeback beat only when it returns its credit and fails a
request that overtakes an unapplied eviction (`test=miss_refill`).
`test=resets` now moves a core reset over 18 consecutive cycles of a
back-to-back store stream, so that every store pipe stage and the store
data write hold a store when the reset acts, and names any output at 1
during the reset or the tag clear (c2f40d2).
`make signoff` now also runs the four-state check, and the floorplan keeps
release 1.1's outline and pins for a changed netlist (`flow/pins.tsv`).
The global route stage reads the constraints again on the router's wires
before its repair, and the placement step moves input buffers that a
macro's halo kept from their pins beside the halo (761ad31), after the
thirteenth and fourteenth routes (`runs/thirteenth_route.rst`,
`runs/fourteenth_route.rst`) failed sign-off; the fifteenth and sixteenth
routes were stopped in detailed routing. ECO round 1 now runs a second
swap pass on the ten worst paths into each endpoint still under the
margin, then swaps the capturing and launching registers of a path still
missing to SLVT (74d49a5, 85ba8dd): on the seventeenth route its first
pass alone, the whole loop before, ended its 40 rounds at -5.3 ps on two
endpoints, and the second pass met them in 14 rounds with no register
swapped.

**Release 1.1 is signed off at 820 MHz**: `signoff run signoff/lsu.toml`
ends `SIGNOFF PASS lsu: 28 passed` on the twelfth route, from `make signoff`
on a clean checkout of b0492b8 (release 1.1), with the locked limits
compared. The own
checks (floorplan, utilization, outline, pins, macros, SLVT share, signal
layers, scan chains), their self-tests, the scan shift simulation through
all 16 chains and the four-state check pass on the same database.

Release 1.1's 850 MHz revision ends `SIGNOFF OPEN lsu_850: 28 passed; open: sdc`
as main's does: every check passes (setup, hold, frozen, ir, clocks, equiv
and goals among them) but one item that `signoff/pending` lists. The locked limits hold
the core clock's setup uncertainty at 36.6 ps, 3% of the 820 MHz period,
in every configuration, while the specification (Targets) sets 3% of the
period, 35.3 ps at 850 MHz, which `constraints/lsu_func_850.sdc` keeps.
The limit misstates the specification for this configuration, so the item
stays pending rather than the constraint being changed to pass it.

- RTL freeze is declared at c8e5dd5; the miss unit changed after it for
  the invalidation credit bound and for progress under invalidations. The
  design is one flat level, so the sign-off's own timing is the flat
  timing.
- The 820 MHz database comes from the flow as committed: timing-driven
  placement, the clock trees with scan reorder and hold repair, the rail
  stacks under the tag banks (`runs/rail_stacks.rst`), a global route with
  a 20% slew margin in its repair (`runs/eighth_route.rst`), a detailed
  route run to convergence, then the post-route repair by Vt swap on
  sign-off's parasitics (`runs/post_route.rst`).
- The 850 MHz revision is ECO round 1 on it (`runs/eco_rounds.rst`): Vt
  swaps only, so every cell and wire stays in place, and the clock tree is
  kept whole. Its first run on this database (the eighth route) failed
  frozen and slack, since the hold sessions had swapped the core tree's
  root to SLVT; the ninth route is the run after the fix.
- On 0cf4c24 the mutants check passes with one survivor in its draw (29
  of 30 over all modules, every control mutant caught), as on f9bf6b0. The survivor holds event counter 0's clock gate open in cycles with no
  event; the counter then reloads its own value, so no port and no ring
  read can differ, and only the clock activity of its flops changes.

**Release 1.1** is b0492b8, the commit whose README first declared it.
The releases below keep their RTL and figures; main's later changes are
not in them.
Its RTL (c8e5dd5), flow, ECO round, constraints and sign-off
configurations are those of effa508, whose post-route hold sessions keep
8 ps at every corner and slow the register that launches a path still
under it (`runs/eleventh_route.rst`); the commits after it add only the
release's run record and documents. Its figures come from its own
`make signoff SIGNOFF_FLAGS=--record` on a clean checkout (the twelfth
route, `runs/twelfth_route.rst`), which repeated the eleventh route's clean
checkout of effa508 and left `runs/signoff.csv` as it was then; the
seventeenth route has since written main's figures there. The 820 MHz
revision is signed off. The 850 MHz revision is not signed off: it stays
OPEN on the sdc item above.

On the twelfth route's build, `signoff run signoff/lsu.toml --release`
ends `SIGNOFF PASS lsu: 29 passed` (the record compared), and `signoff
run signoff/lsu_850.toml --release` ends `SIGNOFF FAIL lsu_850: 29 passed;
failed: sdc`, since the release bars fail the open item; every other item
passes. `make views` built and read back both revisions' views, every
check passing at SS, TT and FF (`runs/twelfth_route.rst`,
`runs/views.rst`), and the four-state check passes.

**Release 1.0** is 3074634, whose flow differs only in the hold sessions
(5 ps of margin, no register slowed). Its figures come from the tenth
route (`runs/tenth_route.rst`): the same setup slack, ECO round of 379
swaps (0.447%) and sign-off outcomes, but hold at FF of +1.1 ps in both
revisions. Its views and release runs are recorded there.

Open:

- The invalidation credit bound depends on the L2's `l2_wb` credit
  latency: with each credit 12 cycles after its beat,
  `test=invalidation_credit_delay` gives a credit 67 cycles after its
  transfer (a scratch run with the latency forced, not committed). The
  interface states the 8 cycles that the bound needs.
- The writeback data's clock branch: on the fourteenth route one net of
  its tree fed 16 leaf buffers on both sides of data banks 5 and 6 over
  224 um of wire, so its registers arrived 62.1 ps after the mean at FF
  (limit 61.0 ps at 820 MHz, 58.8 ps at 850 MHz). On the seventeenth route
  the latest port register at FF is 37.2 ps after the mean, but the tree
  stage still has no step that would mend such a branch; a split of the
  nets above the leaves did not bring that branch earlier at the placement
  estimate and was not taken.
- `test=mshr_progress` runs at `SQ_DEPTH` 12 only, the depth that the
  bench and its reference model build; the starvation case at depth 24 is
  not simulated in the committed bench; a scratch build at 24 (not
  committed) passed it on 59a217a, slowest load 1,935 cycles. Its input keeps one invalidation outstanding in about 43%
  of the cycles and two in none, since every line leaves the cache right
  after its fill.
- Known gaps of `test=resets`' store sweep: a spurious store result in the
  cycle in which a store issued to the same store queue entry after the
  reset reports its own cannot be told from that result; the scoreboard
  accepts an ordering violation flag without an overlapping store within
  96 cycles of an invalidation or eviction of the load's line, so a
  spurious flag there passes; and no reset of the sweep meets the drain in
  its ownership request or sleep steps.
- The bench's runs take about 53 s together, over the 40 s that `signoff`
  advises for gatesim and mutants.
- The FF clock buffer step of the post-route hold sessions can swap a
  tree's root buffers to SLVT for a single endpoint, which moves thousands
  of registers; the SS session's setup repair (3e5acce) now catches the
  setup side of that, which worked on the fourteenth route (-15.5 to
  +4.5 ps in the session) and on the seventeenth (-11.9 to +3.7 ps).
- The post-route SS session's setup repair, like ECO round 1's first
  pass, works on the worst path into each endpoint and stops after 20
  rounds: on the seventeenth route it ended at -0.5 ps on one endpoint,
  which the later SS session met.
- The 850 MHz sdc item above (`signoff/pending`).
- Review finding R28 (atomic operations between cores) is open with no fix.
  It needs new ports. See `doc/design_review.rst` for the others.
- The tree stage (`flow/cts.tcl`) measures clock arrivals with a helper
  taken from the sign-off tool's own scripts.
- Hold at FF is +0.6 ps at 820 MHz and +0.6 ps at 850 MHz, on the port
  path `scan_in[6]` to `u_store_queue/g_entry[5].data_q[75]` in shift
  mode; the post-route FF shift session read it at +0.6 ps too, under its
  8 ps margin, and left it there. A chip-level effect on the block's clock or port
  timing comes out of that margin (`doc/integration.rst`).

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
| `make bench` | the bench's twelve runs (nineteen tests) through `signoff` |
| `make place` | synthesis, floorplan, macros, pins, power grid, taps, scan flop swap, timing-driven global placement, scan stitching, legalization and setup repair |
| `make cts`, `make route`, `make post-route`, `make final`, `make gds` | the clock trees with scan reorder, balancing and hold repair in both modes, global route with repair and detailed routing, repair by Vt swap on sign-off's extracted parasitics (port skew, slew and setup at SS, hold at every corner in both modes, setup at SS once more after the FF sessions), fill and the final database (of the post-route stage's database, or of the detailed route with `FINISH_INPUT=5_2_route`), and the GDS |
| `make clock-skew` | the core clock's arrivals at every register on the tree database |
| `make views` | the hand-off views of both revisions' final databases (GDS, LEF, Liberty, netlist, SPEF and SDC at SS, TT and FF) with their read-back checks, in `build/views/820` and `build/views/850`; `make views-820` and `make views-850` build one |
| `make -f eco/eco.mk eco-round` | an 850 MHz ECO round by Vt swap on the final database, with its touch count, SLVT share and equivalence checks |
| `make signoff` | everything to the GDS, then the own checks (utilization, outline, pins, macros, SLVT share, signal layers, scan chains), the scan shift simulation, the four-state check, their self-tests and the full sign-off at 820 MHz; then the ECO round, its GDS and the full sign-off at 850 MHz |
| `make route-trial` | a trial global route with the usage of the watched regions |
| `make model` | the two Murphi protocol models (outside CI) |
| `make xcheck` | the four-state check that no control output is unknown after reset |
| `make pin-table` | the outline and pin table (`flow/pins.tsv`) that the floorplan replays, written from a floorplan database (`PINS_SOURCE_DB`) |

Build output goes to `build/`.

## Test

    make test

CI runs the same command from `.ci/run`. It places for wire length only, because it
judges constraints, the floorplan and the chains and not slack; `make place` is
timing-driven.
