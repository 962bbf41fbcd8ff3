Second clock tree: the fifth placement
======================================

``flow/cts.tcl`` and ``flow/shift_hold.tcl`` (as in 69b67e6) ran on the fifth
placement (RTL of 5f0c47a) with eight threads. The tree stage took 60 minutes,
most of it in hold repair, and the shift-mode hold stage 20 minutes. The tree
has the structure of `first_clock_tree <first_clock_tree.rst>`_::

    cts: mean latency at slow, core 523.1 ps, ring 530.0 ps after 28 delay buffers
    cts: mean latency at fast, core 309.8 ps, ring 322.1 ps after 28 delay buffers

+------------------------------------------+-----------+-----------+-----------+-----------+
| Point                                    | Setup WNS | Setup TNS | Hold WNS  | Hold TNS  |
|                                          | ps (SS)   | ps (SS)   | ps (FF)   | ps (FF)   |
+==========================================+===========+===========+===========+===========+
| tree built                               | -114.1    |           | -85.3     |           |
+------------------------------------------+-----------+-----------+-----------+-----------+
| after setup, hold and setup repair       | -99.7     | -677.5    | -46.9     | -10,397.4 |
+------------------------------------------+-----------+-----------+-----------+-----------+
| shift mode, after its own hold repair    |           |           | 19.3      | 0.0       |
+------------------------------------------+-----------+-----------+-----------+-----------+

Hold repair added 13,198 buffers in the tree stage and 4,472 in shift mode,
against the 5,000 to 10,000 that review finding R12 budgets. By region, from
``cts_hold_buffers.txt`` (a region is a bank pair's outline widened by 15 um):

+---------------------+----------+--------+
| Region              | Buffers  | um2    |
+=====================+==========+========+
| data bank pair 0    | 1,683    | 122.7  |
+---------------------+----------+--------+
| data bank pair 1    | 217      | 15.8   |
+---------------------+----------+--------+
| data bank pair 2    | 772      | 56.3   |
+---------------------+----------+--------+
| data bank pair 3    | 497      | 36.2   |
+---------------------+----------+--------+
| tag banks           | 1,210    | 88.2   |
+---------------------+----------+--------+
| elsewhere           | 8,819    | 642.9  |
+---------------------+----------+--------+
| total               | 13,198   | 962.1  |
+---------------------+----------+--------+

The worst hold path left by the tree stage runs between neighbours on a scan
chain. Its launch flop sits behind a clock gate and is clocked at 280 ps at
FF, and its capture flop is on the tree of ungated flops, which the builder
delays by eight buffers to balance it against the gated branches, and is
clocked at 367 ps::

    Startpoint: u_store_pipe/st1_base[53]$_DFF_P_
    Endpoint: u_store_pipe/u_addr_unit/va[53]$_DFF_P_
      279.1 ^ clkbuf_leaf_7_u_store_pipe/st1_clk/Y (BUFx12f_ASAP7_75t_L)
      365.2 ^ clkbuf_leaf_17_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
                                 -46.9   slack (VIOLATED)

The shift-mode stage repaired these paths. Setup repair could not close the
invalidation and broadcast paths into the load queue's report index, which
end at -99.7 ps::

    Endpoint: u_load_queue/rob_violation_lq_index[0]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Both results point at the tree. ``report_clock_skew`` gives up to 305 ps of
setup skew, for example a launch at 479 ps and a capture at 594 ps inside load
pipe 0, and the report index path has 28 levels with no slack to give. The next tree should
cut the skew between gated and ungated branches before any repair, and the
report index path needs a shorter cone in the RTL.

The scan shift simulation (``scripts/scan_shift/scan_shift.tcl``) ran on a
netlist written from this database, with its clock trees and hold buffers,
and every chain shifted its stitched length::

    scan_shift: PASS chain 14, the pattern leaves after 721 flops
    scan_shift: PASS chain 15, the pattern leaves after 51 flops
    scan_shift: every chain shifts its stitched length

On the same database ``signoff`` passed size, structure, equiv, crossings and
gatesim, and failed rtl on 111 registers of the load queue (see the pending
list). Functional hold after the shift-mode stage is reported in
`first_global_route <first_global_route.rst>`_, which started from this
database.
