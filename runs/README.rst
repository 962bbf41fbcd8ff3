Runs
====

Each row is one run of the flow on the full RTL. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, 36.6 ps of setup uncertainty and ideal
clocks, from placement parasitics unless the stage says otherwise. The SRAMs
have typical-only views, so every figure on a path through them is an estimate.
Hold is not judged before the clock tree, and no run has reached detailed
routing, so there is no DRC count yet.

+------------------------+---------------------+----------+-----------+------+----------+-----+-----------+
| Run                    | Stage reached       | WNS ps   | TNS ps    | Hold | Overflow | DRC | Area um2  |
+========================+=====================+==========+===========+======+==========+=====+===========+
| `first_synthesis`_     | synthesis           |          |           |      |          |     | 10,283    |
+------------------------+---------------------+----------+-----------+------+----------+-----+-----------+
| `first_placement`_     | detailed placement  | -156.9   | -9,279.5  |      |          |     | 11,842    |
+------------------------+---------------------+----------+-----------+------+----------+-----+-----------+
| `second_placement`_    | detailed placement  | -232.7   | -22,600.9 |      |          |     | 11,874    |
+------------------------+---------------------+----------+-----------+------+----------+-----+-----------+
| `flow_ci`_             | global placement    |          |           |      |          |     |           |
+------------------------+---------------------+----------+-----------+------+----------+-----+-----------+
| `timing_driven`_       | trial global route  | -7.0     | -24.8     |      | 0        |     | 12,204    |
+------------------------+---------------------+----------+-----------+------+----------+-----+-----------+
| `third_placement`_     | trial global route  | -4.4     | -11.5     |      | 0        |     | 11,372    |
+------------------------+---------------------+----------+-----------+------+----------+-----+-----------+

Area is standard-cell area without the 14,348 um2 of SRAMs.

.. _first_synthesis: first_synthesis.rst
.. _first_placement: first_placement.rst
.. _second_placement: second_placement.rst
.. _flow_ci: flow_ci.rst
.. _timing_driven: timing_driven_placement.rst
.. _third_placement: third_placement.rst
