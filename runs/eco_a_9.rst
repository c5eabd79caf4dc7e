Timing ECO of route-a-11 (eco-a-9)
==================================

``make LEVEL=fillet_cta NUM_CORES=14 eco`` on route-a-11 (runs/route_a_11.rst), with the ECO of commit 7f2f19e. A first attempt with the ECO of 81b5be3 timed the design again after each clock delay, took 20 s to a minute for each delay at a clock gate, and was stopped after 30 of 313 endpoints.

Repair
------

From 5_3_eco.log and 5_3_eco_repair.txt:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extraction of route-a-11
     - setup -140.3 ps, hold -30.6 ps functional and -23.3 ps in shift mode
   * - clock leaves
     - 4 clock nets over 55 ps, 4 buffers added, 2 drivers sized up
   * - threshold-voltage swaps alone
     - -139.6 ps (461 cells), worst at the enable of clkgate_clone_42
   * - repair_design
     - 179 slew violations, 204 buffers
   * - setup repair
     - -56.0 ps on 313 endpoints, worst into u_lookup.ix_page_busy
   * - useful skew
     - 228 registers and clock gates delayed, 85 left; -55.9 ps after the delays
   * - setup repair
     - -22.5 ps on 65 endpoints
   * - hold, both modes
     - -27.3 ps (at data bank 7's SRAM address) to +5.0 ps with 156 buffers
   * - setup by sizes and flavours
     - -12.5 ps on 41 endpoints, worst at the enable of data bank 6's entry 0 clock gate
   * - wires taken off
     - 11,389 nets, 1,252 of them changed and 171 neighbours' clock nets; 139,849 nets keep their wires

Among the delays, 58 went to the frame-buffer write request's data registers, 38 to cloned clock gates, 28 to the fill unit's override value, and 14 to the write tail. The 85 endpoints left are mostly port registers of the fill state and entries whose clock would arrive more than 30 ps after the mean (497.2 ps), and clock gates on port paths. The worst endpoint, ix_page_busy at -56 ps, needs more than the one delay that the step gives.

Route
-----

The ECO's route ran on 14 threads and stopped twice on DRT-1231 near the end of its 0th iteration, each time about 16 minutes in, at pins of the fill entries' data registers, which took clock delays beside them:

.. code-block:: text

    route_retry: DRT-1231 on u_fill.gen_entry\[11\].buffer_q\[88\]$_DFF_P_/SE - taking the wires off 1 pins' nets
    route_retry: DRT-1231 on u_fill.gen_entry\[0\].buffer_q\[56\]$_DFF_P_/D - taking the wires off 2 pins' nets

route_retry.sh took those nets' wires off and started again, and the third attempt passed its 0th iteration with 53,088 violations after 18 minutes 38 seconds.

The third attempt stopped in its 2nd iteration, 40 minutes in, on a third pin, and the fourth started at 11:01:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 53088.     (0th iteration)
    [INFO DRT-0199]   Number of violations = 5405.      (1st)
    [ERROR DRT-1231] Pin u_lookup.install_data\[70\]$_DFFE_PP_/D does not have access point

Each stop costs the iterations before it, since route_retry.sh starts the route again from its 0th iteration. The three pins are data and scan-enable pins of registers beside new cells, on nets that the neighbour rule kept, since it takes in only the same row.
