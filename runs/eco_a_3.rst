The ECO's repair on revision A's route-a-7
==========================================

eco-a-3
-------

``make LEVEL=fillet_cta ECO=run NUM_CORES=14 eco-repair`` on route-a-7's routed database (flow of 1edfbe1), alone on the machine: extraction and repair took 7 minutes. The ECO's route, which takes every net again from its guides, was not started, because it and the sign-off run after it would not end inside this working session; the repaired database 5_3_eco_repaired.odb stays in the build folder for it.

From 5_3_eco_repair.txt and the repair's log:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before the repair (flow's extraction)
     - setup -196.7 ps, hold -17.7 ps in the functional mode, hold -1.6 ps in shift mode
   * - clock leaves
     - 42 clock nets whose registers see over 55 ps of clock slew: 34 BUFx12 added, 15 leaf drivers sized up
   * - slew and capacitance
     - 741 slew and 51 capacitance violations found; 999 buffers inserted in 749 nets, 122 cells resized
   * - setup
     - 353 failing endpoints; 1,825 cells swapped to a faster flavor; WNS -130.6 ps at u_lookup.u_index.early_mapped[1] with 192 endpoints failing, RSZ-0062
   * - hold, both modes
     - 91 endpoints; 38 hold buffers; none left
   * - legalization
     - 3,014 cells added, moved or resized, 7,174 nets changed

The repair counts 741 slew violations on the flow's extracted parasitics, where sign-off's electrical check counts 3,947 pins over 0.32 ns at SS on the same layout (runs/signoff_a_4.rst). The two extractions or the two sets of slew limits differ, so this repair may not close sign-off's electrical check; the ECO's report after its route and a sign-off run will show it.
