# Ouse-LSU

Ouse-LSU is the load-store unit of one core of a capability-protected RV64 out-of-order
processor. Each cycle it accepts two loads, one store address and one store data beat,
translates through the core's DTLB, keeps a 32 KB, 4-way write-back data cache that is
coherent with the private L2, and returns up to two load results. It is built flat as one
level, `lsu`, in ASAP7, with two `fakeram7_64x256` tag banks and eight `fakeram_256x128`
data banks, for 820 MHz at the slow corner and 850 MHz after a timing ECO.

The specification is in `doc/` (start at `doc/index.rst`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 820 MHz (1.2195 ns) | not yet run | |
| Core clock after ECO | 850 MHz (1.1765 ns) | not yet run | |
| Hold at FF | no violation | not yet run | |
| Loads per cycle, conflict-free stream | at least 1.99 | not yet run | |
| Load-to-use on a hit or forward | at most 6 cycles | not yet run | |
| SLVT share of cells | at most 35% | not yet run | |
| Starting utilization | 56% | not yet run | |
| Outline | 1.3 : 1 | not yet run | |
| Static IR drop per rail | at most 3% | not yet run | |

## Status

Nothing is signed off yet. Open items are listed in `signoff/pending` and `tb/pending`.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7 platform, Yosys, OpenSTA,
Verilator, Icarus Verilog, KLayout and, for `make model`, Rumur (Debian package
`rumur`).

## Test

    make test

runs the sign-off's lock, design and bench checks, the flow through global
placement with its constraint checks, the early sign-off on the placed database,
and the floorplan check. CI runs the same command from `.ci/run`.
