Third clock tree: the core clock mux kept by the ports, 10 ps hold margin
=========================================================================

This run took the placed database of c8e5dd5 (WNS -4.5 ps,
`sixth_placement <sixth_placement.rst>`_) through ``flow/cts.tcl`` and
``flow/shift_hold.tcl`` with two changes that
`clock_tree_hold_study <clock_tree_hold_study.rst>`_ called for:

* The tree builder moves the core clock mux into the middle of its sinks
  (review R30). The script now puts the mux back where placement left it,
  beside the clock ports, and drives the root wire from a tree buffer there,
  with ``repair_clock_nets -max_wire_length 60`` on the way.
* The hold margin is 10 ps instead of 20. The 8140dcf route lost 4 ps of hold
  from the tree to global route (`second_route <second_route.rst>`_), and the
  study counted about 500 scan hops a picosecond of margin.

+--------------------------------------+------------------+------------------+
| After the tree and its repair        | second route     | this run         |
|                                      | (91cdb35)        | (c8e5dd5)        |
+======================================+==================+==================+
| mean core latency, SS / FF ps        | 547.8 / 325.4    | 446.3 / 269.4    |
+--------------------------------------+------------------+------------------+
| hold buffers, functional mode        | 13,376           | 10,778           |
+--------------------------------------+------------------+------------------+
| hold buffers, shift mode             | 4,390            | 95               |
+--------------------------------------+------------------+------------------+
| setup WNS / TNS at SS, ps            | -39.7 / -77.6    | -38.4 / -73.3    |
+--------------------------------------+------------------+------------------+
| hold WNS at FF, functional mode, ps  | -76.5            | +9.9             |
+--------------------------------------+------------------+------------------+
| hold WNS at FF, shift mode, ps       | +17.6            | +10.0            |
+--------------------------------------+------------------+------------------+
| design area, um2                     | 26,647           | 26,473           |
+--------------------------------------+------------------+------------------+
| stage time                           | 35 min           | 27 min           |
+--------------------------------------+------------------+------------------+

Hold repair now ends inside its margin in both modes (the second route ended
with ``RSZ-0064`` in functional mode), with 6,893 fewer buffers, 810 of them
beside the tag banks and 1,433 beside data bank pair 0. The total of 10,873 is
still over the 10,000 of review R12.

The mux's three slew misses are gone. The final report lists others, all on
one net of 62 loads in data bank control, driven by a placement buffer::

    u_cache/u_data_ctrl/_11734_/B         320.00  374.37  -54.37 (VIOLATED)

net ``u_cache/u_data_ctrl/net8527`` from ``place8528`` (BUFx5). Why the
repair at the tree left it is not checked. The global-route stage repairs
slew again with the scan controls released, but that stage has not run on
this database. Nothing after the shift-mode repair was run, so whether 10 ps
holds through routing is not known.
