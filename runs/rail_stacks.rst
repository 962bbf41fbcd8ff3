Rail stacks under the tag banks, and port skew
==============================================

These runs take the sixth route (`sixth_route <sixth_route.rst>`_) past its
two sign-off misses: the static drop on VDD (3.54% against 3%) and the port
skew at SS (70.5 ps against 61.0 ps). Both fixes work on the routed
database, so the placement, the tree and all but a few wires stay as they
were.

Where the drop came from
------------------------

Sign-off's voltage file of the sixth route (``ir/VDD.voltage.csv``) puts the
drop on one M2 rail. Along the rail at y 139.05 um, just under the tag banks,
the lowest voltage in each 5 um of x is:

+---------------+-------+-------+-------+-------+-------+-------+-------+
| x um          | 80    | 90    | 100   | 115   | 130   | 145   | 160   |
+===============+=======+=======+=======+=======+=======+=======+=======+
| rail y 139.05 | 691.5 | 682.6 | 675.7 | 675.2 | 677.4 | 686.9 | 695.7 |
| mV            |       |       |       |       |       |       |       |
+---------------+-------+-------+-------+-------+-------+-------+-------+
| rail y 137.97 | 698.9 | 698.2 | 697.6 | 696.1 | 698.8 | 698.6 | 698.7 |
| mV            |       |       |       |       |       |       |       |
+---------------+-------+-------+-------+-------+-------+-------+-------+

The rail one row lower loses at most 3.9 mV; this one loses 24.8 mV in the
middle. The grid generator ends the core M5 straps below the tag banks at y
139.068 um, 18 nm above the rail's centre, while the M4-M5 cut's M5
enclosure reaches 23 nm. It then drops the whole M2-M5 stack at each of the
seven straps from x 89 to 154 um (``PDN-0195``), so the rail is fed only
from its ends, 65 um apart. Every other crossing of a core strap and a rail
has its stack.

The stacks
----------

``flow/power_patch.py`` finds every crossing of a core M5 strap with an M2
rail of the same supply that has no stack. It found exactly these seven, and
added at each the grid's own three vias (``VIA23_1_3_36_36``,
``VIA34_1_2_58_52``, ``VIA45_1_2_58_58``) with 5 nm more strap. Every one
of the seven places had signal wires within 60 nm of the new shapes, since
the router had used the free M3 and M4 tracks there, so the stage took the
wires off the 33 nets that came that near, three clock nets among them.

On that database, before any new routing, ``signoff run signoff/lsu.toml
--only power,ir -D stage=5_2_power_patch`` (``-j 4``, 21 minutes) gave::

    PASS  power        4 of 4 items passed, 507 s
    FAIL  ir           2 of 3 items passed, 796 s
            fail pending/*: nothing fails under the pending row lsu:ir: remove the row
    figures: power_mw=66.699

and the solver's own report ``Worstcase IR drop: 1.05e-02 V``,
``Percentage drop: 1.50 %`` on VDD. The 33 nets without wires make that
power figure a little low; the drop is the grid's.

Routing the 33 nets
-------------------

``flow/power_route.tcl`` routes the nets without wires. The global router
routes only those (a final usage of 5,996 grid edges), and the detailed router keeps
every other net's wires.

The first run (flow 0dc3077) did not converge. Its passes:

+------+------------+----------------------------------------------+
| Pass | Violations | Time                                         |
+======+============+==============================================+
| 0    | 1,647      | 49 min                                       |
+------+------------+----------------------------------------------+
| 1    | 928        | about 60 min                                 |
+------+------------+----------------------------------------------+
| 2    |            | stopped at 90% after 16 min with             |
|      |            | ``DRT-1231`` (no access point for            |
|      |            | ``u_store_pipe/st1_sq_index[4]$_DFF_P_/SI``) |
+------+------------+----------------------------------------------+

Of the 928 violations after pass 1, 887 involved clock nets: 693 M2
spacing to a rail, 194 M2 spacing to a signal, the rest end-of-line and
shorts. They lie all over the die, not at the stacks. Read back, the router
holds the routed clock wires to the tree's non-default rule (double
spacing), which the same wires met when it routed them, and it cannot clear
them against the fixed rails. Sign-off holds such nets to the LEF's spacing
(its routing check says so), and its drc check had passed on these wires.

The second run (flow b9f7527) took the rules off all 552 nets that had one
before the detailed router started. It gave the same 1,647 violations after
pass 0 and the same 928 after pass 1. The rule most likely reaches the
router through the wires themselves, whose segments carry the rule's layer
widths; that was not tested. It was
stopped in pass 2, at 21:27, since the first run had shown that pass to
stop on ``DRT-1231`` and nothing was left to change within the session.

The post-route stage took ``5_2_route`` again (008ef94), so the drop stayed
at 3.54% on the database that followed. ``flow/power_patch.py`` run on the
sixth route's ``2_3_pdn.odb`` added the same seven stacks with no net near
them (``stacks added: 7; signal nets whose wires were taken off: 0``).

Since c49f448 the patch is a flow stage of its own, ``4_cts.odb``, after
the tree and the shift-mode hold repair and before the global route, where
no signal net has a wire yet; the stage fails if it takes a wire off or
adds no stack. The route-time stages (``5_2_power_patch.odb``,
``5_2_power_route.odb``, ``flow/power_route.tcl``) left the flow with it.
The seventh route (`seventh_route <seventh_route.rst>`_) is the first
route on the patched grid.

Port skew
---------

The five port registers over the limit belong to three load queue entries
whose clock gates stand near x 110 um, while their registers sit near x 50
um: the last tree buffer drives a 75 um wire, 50 ps at SS. The post-route SS
session now first swaps the clock cells above each port register that
arrives more than ``POST_ROUTE_PORT_SKEW`` after the mean to SLVT, and only
cells whose every register arrives after the mean, so that no early
register moves further out. The session's arrivals carry the late derate,
and read about 1.08 times sign-off's (mean 477.0 ps against sign-off's
442.3 ps, worst +74.8 against +70.5 ps); the setting of 45 ps stands for
about 42 ps on sign-off's scale, against its 61.0 ps (58.8 ps at 850 MHz).

A probe of the step on the sixth route's final database (threshold 48 ps)
found 20 port registers over it, the latest at +74.8 ps. One round swapped
22 clock cells (20 LVT and 2 RVT to SLVT), after which none was over; setup
at SS went from +5.3 to +5.2 ps.

The post-route stage with the step (flow 008ef94, threshold 45 ps) on the
sixth route's ``5_2_route.odb``, with its parasitics from the sixth route's
run (the same database), took 10 minutes for its eight sessions::

    post_route: port skew round 1: mean 477.1 ps over 10819 registers, 74 port registers more than 45.0 ps after it, the latest +74.8 ps
    post_route: port skew round 1: 45 clock cells swapped to SLVT
    post_route: port skew round 2: mean 476.1 ps over 10819 registers, 6 port registers more than 45.0 ps after it, the latest +47.5 ps
    post_route: port skew round 2: 0 clock cells swapped to SLVT

The six left between 45 and 47.5 ps sit in entries 7 and 17, below clock
cells that also clock registers before the mean, which the step leaves
alone. The rest of the stage ran as on the sixth route: setup -54.5 ps to
+5.0 ps at SS with 37 slew drivers and 110 path cells to SLVT (the SS
session swapped 192 cells in all, 83 LVT and 109 RVT), hold met at every
corner in both modes, with four clock buffers above ``g_entry[14]`` at SS
and the six of the ring clock's chain in shift mode at FF to SLVT, and 21
data cells from LVT to RVT.
