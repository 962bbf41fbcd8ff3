Timing at 850 MHz on the first-pass database
============================================

This run gives the first measured figure for item R22 of the design review,
the margin that the 850 MHz ECO has to find. It times the routed database of
the first pass to the GDS (commit 15fa1fa, run `third_route
<third_route.rst>`_) against the 850 MHz constraints. That database is not the
signed-off 820 MHz database that the ECO rounds will start from: it misses
setup by about 700 ps at 820 MHz on wires that the global route wound through
the data bank channels. The figures therefore show the size of the step from
820 to 850 MHz, not what the rounds will have to close.

You rerun it on any routed database with sign-off's parasitics of that
database::

    make -f eco/eco.mk eco-timing ECO_TIME_DB=path/6_final.odb ECO_SPEF_DIR=path/parasitics

Each line comes from its own OpenROAD session with one corner loaded, as in
sign-off: functional mode at SS with sign-off's ``SS.spef`` for setup, and FF
with ``FF.spef`` for hold in both modes. Clocks are propagated, and the 820
MHz line reads ``constraints/lsu_func.sdc`` in place of the 850 MHz file. An
instance counts once however many failing paths it lies on. Each failing
endpoint contributes the instances of its worst path, from the launching
register or input port through the capturing register, and the clock network
is left out.

Setup at SS, functional mode
----------------------------

+---------------------------------------------+-------------+-------------+
|                                             | 820 MHz     | 850 MHz     |
+=============================================+=============+=============+
| period, setup uncertainty                   | 1,219.5 ps, | 1,176.5 ps, |
|                                             | 36.6 ps     | 35.3 ps     |
+---------------------------------------------+-------------+-------------+
| WNS                                         | -705.5 ps   | -747.2 ps   |
+---------------------------------------------+-------------+-------------+
| TNS                                         | -135,866 ps | -175,511 ps |
+---------------------------------------------+-------------+-------------+
| failing endpoints                           | 867         | 1,132       |
+---------------------------------------------+-------------+-------------+
| distinct instances on their worst paths     | 4,014       | 4,943       |
+---------------------------------------------+-------------+-------------+

The worst path loses exactly what the clock gives up, 43.0 ps of period less
the 1.3 ps of uncertainty that the shorter period saves. The 265 endpoints
that fail only at 850 MHz lie within 41.7 ps of the 820 MHz limit. The 820
MHz WNS equals ``signoff``'s on this database, and its TNS lies within 0.6%.
The script's lines::

    timing: lsu_func_850 slow setup WNS -747.2 ps TNS -175511.0 ps, 1132 failing endpoints, 4943 instances on their paths
    timing: lsu_func slow setup WNS -705.5 ps TNS -135866.0 ps, 867 failing endpoints, 4014 instances on their paths

Hold at FF
----------

Hold does not depend on the period, so it was timed at 850 MHz only.

+---------------------------+-----------+--------------------+-------------+
| mode                      | WNS       | failing endpoints  | instances   |
+===========================+===========+====================+=============+
| functional                | -24.5 ps  | 106                | 358         |
+---------------------------+-----------+--------------------+-------------+
| scan shift                | -14.0 ps  | 6                  | 22          |
+---------------------------+-----------+--------------------+-------------+

The functional figure equals ``signoff``'s. In shift mode ``signoff`` gives
-25.8 ps. OpenSTA passes no clock edge through a clock gate whose test enable
the shift mode holds at 1, so this script leaves the registers behind the
gates untimed, and sign-off's figure is the one that counts there.

Not checked
-----------

The SPEF leaves 762 drivers unannotated: 573 of the clock tree's dummy loads,
184 tag bank read outputs and 5 gate outputs, all of which drive nothing.
Nothing here was repaired. The SRAMs have typical-only views, so
every figure on a path through them is an estimate.
