Fourth clock tree: split leaves, balanced subtrees, useful skew
===============================================================

This run rebuilt the clock tree on the fourth route's placement (the same
``3_place.odb`` as the `fifth route <fifth_route.rst>`_) with a new tree
stage, and took it to global route. It was not routed in detail. Figures
are at SS and FF with placement parasitics and clock wires on M5, as the
tree stage estimates them, except the global route row. The tree stage and
the global route ran at 4 threads.

Causes
------

Read on the old tree database (``4_1_cts_tree.odb`` of the fifth route):

- The tree builder clusters only nets of more than about 200 sinks, so a
  small gated net, such as a load queue entry's, got leaves of up to 15
  registers over as much as 57 um. ``repair_clock_nets -max_wire_length
  60``, run after the builder's balancing, added 68 buffers on 57 clock
  nets, some RVT and some as small as ``BUFx3``. On the leaf nets they
  drove the far registers whose clock pins broke the slew limit once
  routed; on the branches of the free-running tree they left its leaves
  from -4 to +64 ps around the mean.
- With obstruction awareness, the builder hung the leaves west of data
  bank 0 on a level-3 buffer about 100 um away, behind two of those wire
  buffers: ``clkbuf_leaf_89``, ``_90`` and ``_0`` arrived 98 to 108 ps
  after the mean, the core reset synchronizer among them.
- The free-running registers arrived 35 ps after the gated ones on the
  builder's own delay model, and the nine delay buffers at the root of
  the free-running tree came from it.

Changes in the tree stage
-------------------------

- The builder runs with ``-no_obstruction_aware``.
- Each leaf net whose registers span more than ``CTS_LEAF_SPAN`` (30 um of
  width plus height) or number more than ``CTS_CLUSTER_SIZE`` is split by
  location. Each group gets a copy of the leaf buffer at its centre, fed
  from the same net, so every register keeps its number of stages.
- The clock wires are repaired at 80 um with LVT buffers only, and every
  wire buffer below ``x12`` becomes the tree buffer.
- The tree is balanced against the median register arrival at SS: delay
  buffers come out above a subtree whose early registers stay within 30 ps
  below it, then go in above each subtree whose latest register stays
  within 25 ps after it.
- After the first setup repair, each register that still misses setup has
  its clock delayed by whole tree buffers, as far as its own outgoing slack
  allows and no later than 40 ps after the mean, and one buffer is taken
  back where a register lands more than 42 ps after the mean. On the old
  tree the load queue's flags were clocked about 50 ps late, and their
  paths from ``rob_flush_lq_index`` relied on it.

Results
-------

+---------------------------------------+--------------------+--------------------+
| measure                               | old tree           | this tree          |
+=======================================+====================+====================+
| clock-pin slew at SS, worst           | 70.7 ps (69 pins   | 45.4 ps (none      |
|                                       | over 53 ps)        | over 53 ps)        |
+---------------------------------------+--------------------+--------------------+
| registers on port paths against their | -47.5 to +107.4 ps | -12.3 to +41.9 ps  |
| mean arrival, SS                      |                    |                    |
+---------------------------------------+--------------------+--------------------+
| same, FF                              | -27.9 to +75.0 ps  | -14.7 to +34.4 ps  |
+---------------------------------------+--------------------+--------------------+
| register-arrival spread (``make       | 165.9 / 111.1 ps   | 62.9 / 53.7 ps     |
| clock-skew``), SS / FF                |                    |                    |
+---------------------------------------+--------------------+--------------------+
| hold buffers after the tree,          | 7,388 / 122        | 6,395 / 17         |
| functional / shift                    |                    |                    |
+---------------------------------------+--------------------+--------------------+
| clock buffers                         | 2,043 (530.9 um2)  | 3,193 (839.7 um2)  |
+---------------------------------------+--------------------+--------------------+
| setup after the tree stage's repair,  | -26.9 / -93.8 ps   | -40.3 / -168.7 ps  |
| stage log, WNS / TNS                  |                    |                    |
+---------------------------------------+--------------------+--------------------+
| global route after repair, WNS / TNS  | -16.0 / -71.0 ps   | -17.5 / -26.4 ps   |
+---------------------------------------+--------------------+--------------------+
| global route, hold at FF / hold       | +5.8 ps / 286      | +1.1 ps / 393      |
| buffers added there                   |                    |                    |
+---------------------------------------+--------------------+--------------------+
| global route overflow                 | 0                  | 0                  |
+---------------------------------------+--------------------+--------------------+

The tree stage's log times the ports against a reference register picked
before its repair and before the useful skew. Timing each written database
with the constraints read afresh, as sign-off does, gives -41.7 ps, -582.8
ps in all and 58 endpoints on the old tree, and -32.8 ps, -105.7 ps and 8
endpoints on this one. The worst path left, into
``u_load_queue/event_order_clear``, would need its clock about 85 ps after
the mean, past the port skew limit: it needs work in its logic, not in the
tree.

The SRAMs now arrive about 64 ps ahead of the register mean at SS, against
about one buffer before; their pin slacks stay positive (the least is tag
bank 0's setup at its inputs, 4.5 ps). The clock-pin slew at TT, estimated
from placement, is 39.9 ps; the routed slew at TT ran 1.22 to 1.38 times the
estimate on the old tree, which would put this tree at 49 to 55 ps against
the 60 ps limit. Nothing of this is confirmed by a routed sign-off yet.

The same global route still leaves eleven input pins of load pipe 1 at 364
ps, over the 320 ps limit, which repair_design does not see (the old tree's
global route had the same pins at 342 ps).

Settings that gave nothing on the tree alone: the builder's own
``-repair_clock_nets``, ``-balance_levels``, macro clustering at 40 um, and
clusters of 12 registers within 20 um (worse). Moving late leaves to earlier
nets by a predicted wire delay made the spread worse and was dropped.
