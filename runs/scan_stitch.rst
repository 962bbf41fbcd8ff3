Scan chain stitching on the third placement
===========================================

``flow/scan_stitch.tcl`` stitched the globally placed database of
`third_placement <third_placement.rst>`_ (RTL of b609a9f) into 16 chains, with
four threads, in 1.4 minutes. It traced every scan flop's clock pin back
through buffers and clock gates to the cell that each clock port drives::

    scan_stitch: clk selects the core clock in u_core_clock_mux/_4_
    scan_stitch: ring_clk selects the ring clock in u_ring_clock_mux/_4_
    scan_stitch: 11731 core and 51 ring scan flops, 7 synchronizer second stages, 7 synchronizer first stages left off the chains
    scan_stitch: 16 chains stitched, 16 scan_out ties removed

The ring domain gets one chain, the last, because its 51 flops are far fewer
than a sixteenth of the total. The core flops are cut into 15 strips of equal
count from west to east, and each strip is ordered up and down vertical lanes,
so that its chain starts and ends at the south edge. The lane count is chosen
per strip for the shortest wire.

+---------+--------+--------+-----------------+
| Chain   | Domain | Flops  | Stitch wire, um |
+=========+========+========+=================+
| 0       | core   | 782    | 1,278           |
+---------+--------+--------+-----------------+
| 1 to 4  | core   | 782    | 1,422 to 1,481  |
+---------+--------+--------+-----------------+
| 5 to 11 | core   | 782    | 1,590 to 1,742  |
+---------+--------+--------+-----------------+
| 12      | core   | 782    | 2,058           |
+---------+--------+--------+-----------------+
| 13      | core   | 782    | 2,488           |
+---------+--------+--------+-----------------+
| 14      | core   | 783    | 2,341           |
+---------+--------+--------+-----------------+
| 15      | ring   | 51     | 131             |
+---------+--------+--------+-----------------+
| total   |        | 11,782 | 25,904          |
+---------+--------+--------+-----------------+

The wire is estimated from pin to pin before repair. Pin placement ran while
the scan ports were still unconnected, so all 16 ``scan_in`` pins sit within
1.5 um of the south-west corner and the ``scan_out`` pins between 5 and 25 um
from it. The eastern chains therefore carry up to about 500 um of wire to and
from their pins, and ``repair_design`` added 37 buffers on 12 of those nets.

Synchronizers
-------------

The first stages stay plain flops and are on no chain. A second stage is
found by its D, which comes from a plain flop through one inverter, and is
moved off the end of its chain, so that no ``scan_out`` port is driven
straight from a synchronizer output. This moved the core reset
synchronizer's second stage, which the ordering had put last on chain 2.

Every ring flop is clocked from ``ring_clk``, so ``scan_out[15]`` is launched
in the ring domain in functional mode while the functional constraints time
the scan ports against ``clk``. The path is bounded by the one-period
``set_max_delay`` between the two clocks and is met, but it is a crossing.

Detailed placement on the stitched database
-------------------------------------------

A copy of ``detail_place.tcl`` that reads the stitched database legalized it
with no failure. Against the same step on the unstitched database:

+-------------------------+--------+--------+----------+-----------------+
| Start                   | WNS ps | TNS ps | Area um2 | Slew violations |
+=========================+========+========+==========+=================+
| ``3_2_place_gp.odb``    | -4.4   | -11.5  | 25,720   | 30 pins         |
+-------------------------+--------+--------+----------+-----------------+
| ``3_3_scan_stitch.odb`` | -3.2   | -10.8  | 25,727   | 0               |
+-------------------------+--------+--------+----------+-----------------+

The slew violations on the unstitched database were SI and D pins of the store
queue's data flops, where SI sat on the D net and doubled its load.

Scan shift simulation
---------------------

``make scan-shift`` with ``SCAN_NETLIST`` set to the stitched netlist ran in
2.7 minutes (Icarus 13, the platform's RVT models renamed for the LVT cells,
911 shift cycles with both resets held low)::

    scan_shift: PASS chain 14, the pattern leaves after 783 flops
    scan_shift: PASS chain 15, the pattern leaves after 51 flops
    scan_shift: PASS

Every chain passed at its stitched length, the odd ones inverted. Without a
clock-to-output delay on the flop models, a trial chain behind buffers of
different depth moved bits by more than one flop per edge, so each flop model
gets 10 ps. The self-test case ``scan_shift_broken_chains`` bypasses one flop
of chain 4 and feeds one SI of chain 15 from its own D, and the simulation
refused exactly those two::

    scan_shift: FAIL chain 4, the pattern leaves after 781 flops against 782 stitched
    scan_shift: FAIL chain 15, 861 of 861 bits differ at 51 flops and no other length fits

``check_scan_chains.tcl`` passed on the stitched database as well, with 11,782
flops on chains of 51 to 783 and no chain mixing the domains.

Shift mode timing
-----------------

OpenSTA with ``lsu_shift.sdc`` on the stitched database, from placement
parasitics with ideal clocks:

+------------------------------------------------+----------+
| Check                                          | Slack ps |
+================================================+==========+
| worst setup (``ring_rst_n``, maximum delay)    | 1,177.0  |
+------------------------------------------------+----------+
| worst setup into an SI pin (``scan_in[14]``)   | 5,360.2  |
+------------------------------------------------+----------+
| worst setup to ``scan_out`` (``scan_out[13]``) | 5,252.2  |
+------------------------------------------------+----------+
| worst hold (``ring_in_addr[3]`` to a D pin)    | 14.2     |
+------------------------------------------------+----------+
| worst hold into an SI pin (``scan_in[15]``)    | 26.2     |
+------------------------------------------------+----------+

``check_setup`` reports 2 inputs without an input delay (the two resets, which
carry a maximum delay instead) and 12,094 unconstrained endpoints, of which
10,138 are SI pins, nearly all on the 10,148 flops behind clock gates. With
``scan_enable`` held at 1, OpenSTA passes only a falling edge through the ICG
cells, so those registers capture nothing. Before stitching the same check
listed 3,523 (1,579 D pins, 1,577 SI pins and 367 ports). Stitching therefore
adds the SI pins of registers that were untimed already, and no new untimed
register. With the case analysis set on the 11,782 SE pins of the scan flops
in place of the ``scan_enable`` port, every gated register is clocked, 2
endpoints stay unconstrained (the D pins of the two reset synchronizers' first
stages) and the worst hold into an SI pin is still 26.2 ps.

Not checked
-----------

The routed netlist does not exist yet, so the simulation ran only on the
stitched one. Hold on the shift paths after the clock tree, the crossing
check on a stitched layout, and the gate-level bench with scan inserted were
not run.
