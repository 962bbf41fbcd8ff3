Hand-off views of the third route
=================================

``make views`` writes the hand-off views of one revision from its final
database and reads each of them back into OpenROAD. Its first run took the
database of the `third_route <third_route.rst>`_, the first pass to the GDS,
which misses setup by 672 ps. Its figures therefore show what the views hold
and how far the timing model follows the flat timing, not a timing result. The
SRAMs have typical-only views, so every figure on a path through them is an
estimate.

Running it
----------

Run ``make views`` once ``make signoff`` has built both databases. It
builds the 820 MHz revision's views from ``build/flow/results/asap7/lsu/base``
into ``build/views/820``, then the 850 MHz revision's from the ECO round's
``build/eco/round_1`` with ``constraints/lsu_func_850.sdc`` into
``build/views/850``; ``make views-820`` and ``make views-850`` build one.
Until 6baf6f7 the target built one revision, and the 850 MHz revision was
given by hand::

    make views VIEWS_INPUT=FOLDER VIEWS_SDC=constraints/lsu_func_850.sdc VIEWS_OUTPUT=build/views/850

Each OpenROAD session loads the whole database at two threads, and make runs
them one at a time. From an empty folder the target took 28 minutes, and no
session held more than 1.8 GB.

+----------------------------------------+---------+
| Step                                   | Minutes |
+========================================+=========+
| copies, abstract and extraction        | 2.0     |
+----------------------------------------+---------+
| standalone constraints, three corners  | 8.5     |
+----------------------------------------+---------+
| timing models and flat port timing     | 8.1     |
+----------------------------------------+---------+
| read-back checks                       | 9.4     |
+----------------------------------------+---------+

The views
---------

+------------------------------+------------------------------------------------+------------------------------+
| File                         | View                                           | Written by                   |
+==============================+================================================+==============================+
| ``lsu.gds``                  | layout                                         | copy of ``6_final.gds``      |
+------------------------------+------------------------------------------------+------------------------------+
| ``lsu.lef``                  | abstract with every signal pin, VDD and VSS on | ``write_abstract_lef``       |
|                              | the M9 straps, and blockages on M1 to M9       |                              |
+------------------------------+------------------------------------------------+------------------------------+
| ``lsu.v``                    | netlist without taps and fill                  | copy of ``6_final.v``        |
+------------------------------+------------------------------------------------+------------------------------+
| ``lsu_SS.lib``, ``_TT``,     | timing model in functional mode, scan ports    | ``write_timing_model``, one  |
| ``_FF``                      | included                                       | session for each corner      |
+------------------------------+------------------------------------------------+------------------------------+
| ``lsu_SS.spef``, ``_TT``,    | parasitics                                     | ``extract_parasitics`` in    |
| ``_FF``                      |                                                | the views flow               |
+------------------------------+------------------------------------------------+------------------------------+
| ``lsu_func_SS.sdc``,         | functional constraints that stand alone        | written from                 |
| ``_TT``, ``_FF``             |                                                | ``constraints/lsu_func.sdc`` |
+------------------------------+------------------------------------------------+------------------------------+

The parasitics are extracted once with the platform's rules and via
resistances. The kit has one set of rules, so the three files are equal. Apart
from the hierarchy divider, they match sign-off's ``SS.spef`` of the same
database line for line.

The project's constraints set each port budget against the register nearest
the mean clock arrival, by a reference pin. The standalone files write each
budget as a number instead. They add the reference pin's late arrival to each
``-max`` input delay and take it from each ``-max`` output delay, and the early
arrival likewise for ``-min``, as OpenSTA does with a reference pin. The
arrival changes with the corner, so each corner has its own file:

+--------+-------------+------------+------------------+-----------------+
| Corner | clk early ps| clk late ps| ring_clk early ps| ring_clk late ps|
+========+=============+============+==================+=================+
| SS     | 405.8       | 470.7      | 415.1            | 479.1           |
+--------+-------------+------------+------------------+-----------------+
| TT     | 302.5       | 353.2      | 311.8            | 358.2           |
+--------+-------------+------------+------------------+-----------------+
| FF     | 247.3       | 285.0      | 253.9            | 290.1           |
+--------+-------------+------------+------------------+-----------------+

At SS the DTLB inputs thus read ``set_input_delay 1019.4694 ... -max``, which is
45% of the period (548.8 ps) and the late arrival.

Read-back checks
----------------

+-----------------------+--------------------------------------+---------------------------------------+
| Script                | Reads                                | Passes when                           |
+=======================+======================================+=======================================+
| ``check_netlist``     | the netlist with the cells, the      | every one of the 1,954 ports is in    |
|                       | abstract, the three models and the   | the abstract and the models, the      |
|                       | three parasitics files               | abstract's 2,003 pin shapes and its   |
|                       |                                      | size equal the database's, VDD and    |
|                       |                                      | VSS are there, M1 to M9 hold          |
|                       |                                      | blockages, and no loaded net lacks    |
|                       |                                      | parasitics                            |
+-----------------------+--------------------------------------+---------------------------------------+
| ``check_constraints`` | each standalone file on the database | every port's setup and hold slack     |
|                       | and its parasitics                   | equals that under the project's       |
|                       |                                      | constraints within 0.01 ps            |
+-----------------------+--------------------------------------+---------------------------------------+
| ``check_model``       | each model under a top of its own    | each input's setup and hold lie       |
|                       |                                      | within 1 ps of the flat timing        |
|                       |                                      | without derates, and each output's    |
|                       |                                      | longest clock-to-output 0 to 10 ps    |
|                       |                                      | above it                              |
+-----------------------+--------------------------------------+---------------------------------------+

All passed at every corner. The port slacks under the standalone files differed
from the project's by at most 0.0005 ps over 3,896 figures a corner. The
parasitics report 762 unannotated drivers at each corner. They are pins
without a net (the tree's dummy loads and unread SRAM outputs), and no loaded
net lacks parasitics.

Each check was seen to refuse a bad view:

+---------------------------------------------+------------------------------------------------------+
| Bad view                                    | Result                                               |
+=============================================+======================================================+
| SS constraints with the DTLB ``-max`` input | ``check_constraints: FAIL at SS, 115 differences``,  |
| budget 5 ps later                           | such as ``dtlb_rsp0_fault setup slack -14.001356 ps, |
|                                             | against -9.001355 ps``                               |
+---------------------------------------------+------------------------------------------------------+
| abstract without its VDD pin                | ``check_netlist: the abstract has no pin VDD``, then |
|                                             | ``FAIL, 26 faults``                                  |
+---------------------------------------------+------------------------------------------------------+
| TT model given as the SS one                | ``check_model: FAIL at SS, 3140 faults``, setup up   |
|                                             | to 83 ps off                                         |
+---------------------------------------------+------------------------------------------------------+

Model against flat timing
-------------------------

Each port was timed against its own clock with a budget of zero, no
uncertainty and no path to the other clock, on the routed database with the
corner's parasitics and again on the model. Setup and hold are an input's
setup and hold time at the port. Longest and shortest are an output's
clock-to-output delays into 10 fF. "Flat" is without derates, "OCV" with the
constraints' 5% (10% on the SRAMs). All figures are in ps.

+-------------------------+----------+--------+--------+--------+--------+--------+--------+
| Port                    | Figure   | SS     | SS     | SS     | FF     | FF     | FF     |
|                         |          | model  | flat   | OCV    | model  | flat   | OCV    |
+=========================+==========+========+========+========+========+========+========+
| ``ld0_base[17]``        | setup    | -252.8 | -252.8 | -223.8 | -175.8 | -175.8 | -159.0 |
+-------------------------+----------+--------+--------+--------+--------+--------+--------+
| ``ld0_base[17]``        | hold     | 305.4  | 305.4  | 335.3  | 210.3  | 210.3  | 227.6  |
+-------------------------+----------+--------+--------+--------+--------+--------+--------+
| ``l2_fill_data[100]``   | setup    | -242.8 | -242.8 | -214.5 | -173.3 | -173.3 | -156.9 |
+-------------------------+----------+--------+--------+--------+--------+--------+--------+
| ``ring_in_data[5]``     | hold     | 320.7  | 320.7  | 348.9  | 211.1  | 211.1  | 228.0  |
+-------------------------+----------+--------+--------+--------+--------+--------+--------+
| ``ldres0_data[64]``     | longest  | 534.4  | 534.0  | 560.6  | 310.6  | 310.4  | 325.9  |
+-------------------------+----------+--------+--------+--------+--------+--------+--------+
| ``ldres0_data[64]``     | shortest | 528.2  | 500.2  | 475.2  | 310.6  | 296.7  | 281.9  |
+-------------------------+----------+--------+--------+--------+--------+--------+--------+
| ``rob_violation_valid`` | longest  | 745.8  | 743.5  | 780.7  | 425.0  | 423.7  | 444.8  |
+-------------------------+----------+--------+--------+--------+--------+--------+--------+
| ``l2_wb_data[24]``      | shortest | 1078.5 | 634.4  | 602.6  | 624.2  | 381.7  | 362.6  |
+-------------------------+----------+--------+--------+--------+--------+--------+--------+

``build/views/820/check/model_CORNER.rpt`` lists 14 ports a corner, and the
``.tsv`` files beside it every port. Over all ports:

+-------------------------------------------+---------------------+----------------------+----------------------+
| Model minus flat                          | SS                  | TT                   | FF                   |
+===========================================+=====================+======================+======================+
| setup, hold, without derates              | within 0.01         | within 0.01          | within 0.01          |
+-------------------------------------------+---------------------+----------------------+----------------------+
| longest clock-to-output, without derates  | +0.4 to +7.1        | up to +4.7           | up to +3.2           |
+-------------------------------------------+---------------------+----------------------+----------------------+
| shortest clock-to-output, without derates | up to +444.2        | up to +336.6         | up to +277.1         |
+-------------------------------------------+---------------------+----------------------+----------------------+
| setup, with OCV                           | down to -50.8       | down to -37.5        | down to -30.5        |
+-------------------------------------------+---------------------+----------------------+----------------------+
| hold, with OCV                            | down to -36.9       | down to -28.4        | down to -24.4        |
+-------------------------------------------+---------------------+----------------------+----------------------+
| longest clock-to-output, with OCV         | down to -54.4       | down to -41.3        | down to -34.0        |
+-------------------------------------------+---------------------+----------------------+----------------------+
| shortest clock-to-output, with OCV        | up to +476.1        | up to +359.6         | up to +294.6         |
+-------------------------------------------+---------------------+----------------------+----------------------+

What the models leave out
-------------------------

``write_timing_model`` times the block without its derates, so each model holds
the nominal timing of its corner. Against the 5% OCV of the sign-off
constraints it reads every figure optimistic, by up to 51 ps at SS
(``dtlb_wake`` setup). A top that applies its own 5% to the model's
clock-to-output arcs reads the longest figure 0 to 7.4 ps long at SS, but its
derates don't reach the model's setup and hold values.

Each output has one clock-to-output arc, from its longest path, which serves
both analyses. Its shortest clock-to-output therefore equals its longest,
and reads up to 444 ps too long where an output has a short path as well
(``l2_wb_data[24]`` at SS). The models cannot judge hold across the block's
edge: take hold at a top from flat timing.

Input setup and hold are single numbers at a zero input slew, since the models
are written without driving cells, and the clock-to-output tables follow the
output load alone. VDD and VSS appear in the models as plain input pins.

Not run
-------

The 850 MHz revision has not been through the target yet. The GDS is a copy
and is not read back. Shift mode has no views. The models were timed only at
a zero input slew and a 10 fF load.

Views of the sixth route
------------------------

``make views`` on the sixth route's final database (flow c2a9e7d, 820 MHz
revision) first ran for 22 minutes and stopped at the model check at SS::

    check_netlist: PASS
    check_constraints: PASS at SS, constraints SS: 3896 port slacks compared, largest difference 0.0010 ps
    check_model: dtlb_req0_vpn[7] longest 666.14 ps on the model, 651.85 ps flat
    check_model: dtlb_req0_vpn[14] longest 621.65 ps on the model, 610.11 ps flat
    check_model: dtlb_req0_valid longest 620.42 ps on the model, 596.81 ps flat
    check_model: FAIL at SS, 6 faults

The flat figure was the wrong one. The model session timed the ports right
after ``write_timing_model``, which leaves each output net's parasitics
reduced without its load, so an output behind a long wire read its 10 fF
load mostly unseen. Timed again with the parasitics read afresh,
``dtlb_req0_valid`` reads 629.09 ps flat, and the model 620.42 ps. The same
stale figure had made the third route's outputs read 0.4 to 7.1 ps long
above; the load points were not the cause.

The model itself reads short. ``write_timing_model`` times each output by
its output buffer alone, looked up at the port's load plus a pin
capacitance that holds the wire inside the block, and leaves out the wire's
resistance. ``dtlb_req0_valid`` has one clock-to-output arc, from
``g_load_pipe[0].u_load_pipe/dtlb_req_valid`` through an inverter to the
output buffer ``output1402`` at (81.4, 173.9) um, which drives 2.58 kOhm
and 7.10 fF of wire to the pin at (148.7, 190.0) um. With no load the model
and flat timing agree at 594.82 ps; at 10 fF the model is 8.7 ps short, at
20 fF 16.1 ps.

The model session now writes the stock model to
``check/stock_model_CORNER.lib`` and replaces each output's delay and
transition tables with flat timing without derates, at external loads of 0,
2.5, 5, 10, 20, 40 and 80 fF (``flow/views/output_tables.tcl``). OpenSTA
looks a table up at the port's load plus the pin's capacitance, so each
table is indexed at that capacitance plus the loads, and the constraints'
10 fF falls on a table point. The input setup and hold arcs stay as
``write_timing_model`` wrote them. The model check now allows 0.1 ps either
way. For the outputs it therefore checks that the written tables read back
as timed; the setup and hold figures remain an independent comparison.

The second run (16.8 minutes, the three model sessions, the netlist check
and the model checks again) passed every check at every corner:

+--------------------------------------+-----------------+-----------------+-----------------+
| Model minus flat, ps                 | SS              | TT              | FF              |
+======================================+=================+=================+=================+
| longest clock-to-output, stock       | -8.67 to -0.42  | -10.20 to -0.41 | -12.04 to -0.39 |
+--------------------------------------+-----------------+-----------------+-----------------+
| longest clock-to-output, flat tables | 0.00 to +0.01   | 0.00 to +0.01   | 0.00 to +0.01   |
+--------------------------------------+-----------------+-----------------+-----------------+
| setup and hold                       | within 0.01     | within 0.01     | within 0.01     |
+--------------------------------------+-----------------+-----------------+-----------------+

Between the table points the model interpolates: it reads -0.2 to +0.4 ps
from flat at 15 fF and -0.5 to +1.3 ps at 30 fF. The check refused the
stock models with 746 faults at each corner, and an SS model whose
``dtlb_req0_valid`` rise table was 0.5 ps long with one fault. Each model
session took about 5 minutes, 1.5 of them for the tables. The shortest
clock-to-output stays one arc with the longest (recorded only), and the
check compares no transition. The 850 MHz revision's views were not built.

Views of both revisions
-----------------------

``make views`` then built the views of the 820 MHz database after the port
skew step (flow 008ef94, ``build/views/820``) and, with ``VIEWS_INPUT=build/eco/round_1
VIEWS_SDC=constraints/lsu_func_850.sdc VIEWS_OUTPUT=build/views/850``, of its
850 MHz ECO round, from empty folders, side by side at two threads each, in
20 minutes. Every check passed at every corner in both::

    check_netlist: PASS
    check_constraints: PASS at SS, constraints SS: 3896 port slacks compared, largest difference 0.0010 ps
    check_model: PASS at SS
    check_constraints: PASS at TT, constraints TT: 3896 port slacks compared, largest difference 0.0010 ps
    check_model: PASS at TT
    check_constraints: PASS at FF, constraints FF: 3896 port slacks compared, largest difference 0.0010 ps
    check_model: PASS at FF

The models' setup, hold and longest clock-to-output figures lie within 0.01
ps of the flat timing without derates at every corner of both revisions.
The GDS is a copy and is not read back, and shift mode has no views.

Views of the seventh route
--------------------------

``make views`` on the seventh route's 820 MHz database (flow c49f448,
``build/views/820``) stopped in its model session at FF::

    Error: model.tcl, 42 output_tables: ring_out_addr[3] reads 340.861 ps into 10 fF, against 340.85 ps in .../check/nominal_FF.tsv

The flat output tables are timed with the output nets' parasitics written
out and read back, and the nominal figure with the whole parasitics file
and two decimals. The two differed by 0.011 ps against an allowance of
0.006 ps, which assumed the rounding alone. The allowance is now 0.05 ps
(fb884b4), still far below the 8.7 ps error that the tables correct.

The 820 MHz views then ran again, and those of the 850 MHz round
(``VIEWS_INPUT=build/eco/round_1 VIEWS_SDC=constraints/lsu_func_850.sdc
VIEWS_OUTPUT=build/views/850``) from an empty folder, side by side at two
threads each; the 850 MHz set took 17 minutes. Every check passed at every
corner in both::

    check_netlist: PASS
    check_constraints: PASS at SS, constraints SS: 3896 port slacks compared, largest difference 0.0010 ps
    check_model: PASS at SS
    check_constraints: PASS at TT, constraints TT: 3896 port slacks compared, largest difference 0.0005 ps
    check_model: PASS at TT
    check_constraints: PASS at FF, constraints FF: 3896 port slacks compared, largest difference 0.0005 ps
    check_model: PASS at FF

The GDS is a copy and is not read back, and shift mode has no views.

Views of release 1.0
--------------------

On the tenth route (`tenth_route <tenth_route.rst>`_, a clean checkout of
3074634), ``make views`` built the 820 MHz set in 26 minutes, beside the
sign-off run, and ``make views VIEWS_INPUT=build/eco/round_1
VIEWS_SDC=constraints/lsu_func_850.sdc VIEWS_OUTPUT=build/views/850`` the
850 MHz set in 21 minutes. Every check passed at every corner in both. The
850 MHz set::

    check_netlist: PASS
    check_constraints: PASS at SS, constraints SS: 3896 port slacks compared, largest difference 0.0010 ps
    check_model: PASS at SS
    check_constraints: PASS at TT, constraints TT: 3896 port slacks compared, largest difference 0.0001 ps
    check_model: PASS at TT
    check_constraints: PASS at FF, constraints FF: 3896 port slacks compared, largest difference 0.0010 ps
    check_model: PASS at FF

The 820 MHz set gave the same lines, with 0.0002 ps at TT. Of the model's
3,886 figures on 1,949 ports at each corner, setup, hold and the longest
clock-to-output lie within 0.01 ps of the flat timing without derates in
both revisions. The shortest clock-to-output differs by up to 362.3 ps at
SS (``l2_wb_data[99]``), since each output carries one arc, from its
longest path; hold across the boundary comes from flat timing
(integration notes, Timing models and estimates). The views are built, not
committed.

Views of release 1.1
--------------------

On the twelfth route (`twelfth_route <twelfth_route.rst>`_, a clean
checkout of b0492b8), ``make views-820`` built the 820 MHz set in 28
minutes, beside the sign-off run, and ``make views-850`` the 850 MHz set in
36 minutes, beside the 850 MHz sign-off and the release runs. Every check
passed at every corner in both::

    check_netlist: 2003 pin shapes in the abstract, 2003 in the database
    check_netlist: PASS
    check_constraints: PASS at SS, constraints SS: 3896 port slacks compared, largest difference 0.0010 ps
    check_model: PASS at SS
    check_constraints: PASS at TT, constraints TT: 3896 port slacks compared, largest difference 0.0010 ps
    check_model: PASS at TT
    check_constraints: PASS at FF, constraints FF: 3896 port slacks compared, largest difference 0.0005 ps
    check_model: PASS at FF

Of the model's 3,886 figures on 1,949 ports at each corner, setup, hold
and the longest clock-to-output lie within 0.01 ps of the flat timing
without derates in both revisions, and the shortest clock-to-output
differs by up to 362.3 ps at SS (``l2_wb_data[99]``), 262.6 ps at TT and
217.8 ps at FF (``l2_wb_data[123]``), as on release 1.0. The views are
built, not committed.
