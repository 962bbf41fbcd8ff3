CI flow on the full RTL
=======================

``make flow-ci`` ran on the RTL at 495c871 with eight threads, placing for wire
length as CI does. It stopped in the shift mode's constraint check::

    ci_check: lsu_shift read, 2 exceptions
    ci_check: FAIL get_pins {l2_req_addr[0]} matches nothing

``check_setup`` lists 3,521 untimed endpoints in shift mode. They are the
registers behind the clock gates, whose test enable the shift mode holds at 1
so that OpenSTA passes no clock edge, and the outputs that those registers
drive. The check looked an output port up as a pin, which its own
``matches nothing`` guard then refused. It now looks ports up as ports and
counts the untimed endpoints in shift mode without failing on them, since
sign-off times the gated registers itself. The functional mode has none.

With that fixed the checks passed in both modes, and the early sign-off passed
on the globally placed database::

    PASS  constrained  19 of 19 items passed, 247 s
    PASS  sdc          24 of 24 items passed, 251 s
    SIGNOFF PARTIAL lsu (not signed off): 5 passed; ...

+--------------------------------------+-----------+
| Step                                 | Minutes   |
+======================================+===========+
| synthesis                            | 5.5       |
+--------------------------------------+-----------+
| floorplan, SRAMs, grid, taps, pins   | 3.0       |
+--------------------------------------+-----------+
| scan flop replacement                | 0.25      |
+--------------------------------------+-----------+
| global placement for wire length     | 3.0       |
+--------------------------------------+-----------+
| constraint and placement checks      | 1.25      |
+--------------------------------------+-----------+
| early sign-off                       | 4.2       |
+--------------------------------------+-----------+
| total                                | about 17  |
+--------------------------------------+-----------+

The early sign-off first stopped with ``SIGNOFF ERROR: there are two lists of
open items, tb/pending and signoff/pending; keep one``, which 90be9d5 has
since fixed, and its result above comes from a copy of the project with one
list. Not judged here: slack, hold and the scan chains, which are not
stitched yet.
