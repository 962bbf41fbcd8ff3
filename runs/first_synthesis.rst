First synthesis of the full RTL
===============================

The first synthesis ran on the committed RTL at 7602a02 with ``make synth``
(Yosys with the slang front end, ``CORNER = WC``, ``ASAP7_USE_VT = LVT RVT``,
hierarchical, empty adder map, ``-noabc``, ABC aimed at 1219.5 ps). It took
6 minutes. The counts below come from ``build/flow/reports/asap7/lsu/base/synth_modules.txt``
and include the buffers and tie cells that synthesis inserted.

+------------------------------+----------------+--------+--------+-----------+
| Unit                         | Plan estimate  | Cells  | Flops  | Area um2  |
+==============================+================+========+========+===========+
| address unit (one of three)  | 1,500          | 2,821  | 67     | 304.3     |
+------------------------------+----------------+--------+--------+-----------+
| load pipe, without its       | 3,500          | 4,133  | 943    | 559.2     |
| address unit (one of two)    |                |        |        |           |
+------------------------------+----------------+--------+--------+-----------+
| store queue                  | 12,500         | 17,421 | 3,741  | 2,645.6   |
+------------------------------+----------------+--------+--------+-----------+
| load queue                   | 12,000         | 20,944 | 3,228  | 2,883.2   |
+------------------------------+----------------+--------+--------+-----------+
| tag control                  | 3,500          | 7,297  | 864    | 878.0     |
+------------------------------+----------------+--------+--------+-----------+
| data bank control            | 4,500          | 6,590  | 145    | 617.0     |
+------------------------------+----------------+--------+--------+-----------+
| miss unit                    | 7,500          | 6,310  | 1,213  | 853.0     |
+------------------------------+----------------+--------+--------+-----------+
| store pipe and drain, without| 1,500          | 1,263  | 428    | 185.3     |
| the address unit             |                |        |        |           |
+------------------------------+----------------+--------+--------+-----------+
| ring node                    | 1,000          | 382    | 57     | 46.1      |
+------------------------------+----------------+--------+--------+-----------+
| event counters               | 500            | 1,022  | 264    | 139.3     |
+------------------------------+----------------+--------+--------+-----------+
| whole block                  | 54,000         | 77,984 | 12,031 | 10,283.0  |
+------------------------------+----------------+--------+--------+-----------+

``signoff run signoff/lsu.toml --only size`` passed with ``logic_cells`` of
68,248, ``synth_cells`` of 77,984 and 11,773 registers, well within 1.5 times
the ``cells`` setting of 100,000. The mix is 38.3% LVT and 61.7% RVT, with no
SLVT, so the whole SLVT share is left for repair and the 850 MHz ECO.

The block came out 1.44 times the planned cell count and 1.47 times the planned
cell area. The load queue (1.75 times) and the store queue (1.39 times) account
for most of it, and each address unit is nearly twice its estimate. The outline
follows the synthesized area, as the plan says. At 56% the core is 244.0 by
187.9 um (45,857 um2) instead of the planned 222.6 by 171.2 um, and the area
beside the bank row grows with it, so no floorplan rule changes.

Not checked here: equivalence, the bench on the netlist and the per-unit timing.

Store queue depth
-----------------

The same synthesis at ``SQ_DEPTH`` 12 (``VERILOG_TOP_PARAMS = SQ_DEPTH 12``)
gave 74,517 cells, 11,107 flops and 9,706 um2, with the store queue at 13,900
cells and 2,817 flops. Each store queue entry costs about 870 cells and 230
flops. Without the buffers that synthesis inserts, the design holds about
68,300 logic cells at depth 16 and about 65,100 at depth 12. Both lie above the
planned 50,000, and depth 12 comes nearest, so ``SQ_DEPTH`` is 12 from here on
(finding R14).

Where the plan was short:

* The load queue's four searches (store broadcast, line search, replay pick,
  violation pick) compare page numbers and line addresses in every entry,
  about 3,300 cells of compares alone.
* The address unit counts three times, and its carry-save bounds check maps
  to larger cells because the platform's ``*xp*`` cells are not used.
* Tag control holds a clock gate per set for the replacement pointers (128
  gates) and the protection state that the protocol models require.

