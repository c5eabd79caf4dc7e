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

The fourth attempt ran to the end: 53,088 violations after the 0th iteration, 5,423 after the 1st, and 0 after the 16th (12:00). From 5_3_eco_report.txt, on the extraction of the ECO's route:

.. code-block:: text

    eco: repaired: func setup -12.5 ps, func hold 5.0 ps, shift hold 5.0 ps
    eco: after: func setup -93.5 ps, func hold -41.3 ps, shift hold 1.1 ps
    eco: taken, router violations 2 to 0, worst slack -140.3 to -93.5 ps; worse: func hold -30.6 to -41.3 ps

The route cost 81 ps of setup and 46 ps of functional hold against the repair's estimate, which timed the new nets on wire-load models. The final stage's report (6_final_report.txt, ``make LEVEL=fillet_cta ECO=run gds``) reads setup -75.8 ps (TNS -2.4 ns) and hold -16.9 ps, and its clock report shows the SRAM clock pins arriving at 472.7 to 662.9 ps at SS, against 501.4 to 564.4 ps at the global route:

.. code-block:: text

    clock_report: clk  registers  19655 pins  late arrival  466.9 to  589.6 ps (mean  499.1, skew 122.7)
    clock_report: clk  srams         20 pins  late arrival  472.7 to  662.9 ps (mean  492.1, skew 190.2)

The useful-skew step gave one SRAM a clock delay, data bank 7's (``u_lookup.gen_bank[7].u_bank.u_sram.u_macro``, setup -40.1 ps at addr_in[1]), and the latest SRAM arrival rose by 98 ps, far more than the 25 ps that a BUFx2 gives at a register. The step now leaves the macros out; that rule has not yet run.

On the final database the project's layout check (``scripts/check_layout.sh``, revision B given its global-route database) reads an SLVT share of 16.9% (25,963 of 153,899 cells), 56.6% utilization at the end, and 52.6% at the floorplan, above the 49 to 51% that the check allows for revision A's start. The RTL has grown by the write buffers' third entries since the outline was derived.
