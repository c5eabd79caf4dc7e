Full sign-off of revision B's route-b-4 with the corrected pending list
=======================================================================

signoff-b-3
-----------

``signoff run signoff/fillet_cta_quota.toml -j 10 --record`` (signoff 1.6d) on the same final database, GDS and netlist as signoff-b-2 (route-b-4, finished without the ECO; runs/route_b_4.rst), with the pending list of commit 1f121b4, from which the stale row fillet_cta_quota:record had been removed. It ran alone for 41 minutes and ended::

    SIGNOFF OPEN fillet_cta_quota (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing item falls under a pending row, and no pending row is left without a failure under it. The figures are those of signoff-b-2 (runs/signoff_b_2.rst), unchanged to the last digit: setup -0.322 ns at SS (70.94 ns in all), hold -0.026 ns at SS, 52 shorts in lvs, 4,624 pins over the slew limit at SS, clock slew 112.83 ps at TT on 173 of 18,636 clock pins, and the routing check's markers at x 269 to 277 um, y 110 to 124 um. The 17 figures that it wrote to runs/signoff.csv equal signoff-b-2's, so that file is unchanged.

Check times (seconds from the start, ten cores): lvs 582, electrical and slack 969, ir 1,272, drc 1,438, clocks 1,450, rtl 1,582, routing 2,426.
