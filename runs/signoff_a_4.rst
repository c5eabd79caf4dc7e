Full sign-off of revision A's route-a-7
=======================================

signoff-a-4
-----------

``signoff run signoff/fillet_cta.toml -j 9 --record`` (signoff 1.6d) on route-a-7's final database, GDS and netlist, finished without the ECO (runs/route_a_7.rst), beside revision B's sign-off run on five cores. The pending list had the rows for revision A's routing and lvs taken off before the run, since route-a-7's router left no violation; the run was started once before with the old list and stopped after a minute to run with this one. It ran for 38 minutes and ended::

    SIGNOFF OPEN fillet_cta (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures and notes
   * - routing
     - pass
     - 6 of 6 items; no marker (route-a-6: 7 shorts and 9 other markers)
   * - lvs
     - pass
     - no short or open between the GDS's traced metal and the netlist (route-a-6: 6 shorts); asap7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins
   * - drc
     - pass
     - every judged rule passes on the 149 of 742 windows that the deck drew
   * - slack
     - open
     - setup -0.197 ns at SS from u_fill.fq_page[1] to u_lookup.u_index.early_mapped[1] (482 of 38,104 endpoints, 19.79 ns in all); output setup -0.067 ns to fb_wr_req_data[4] (27 of 307); hold -0.018 ns at SS (4 endpoints), -0.0006 ns at TT (1) and -0.0016 ns at FF (4), all into scan inputs, the same in both modes
   * - clocks
     - open
     - clock slew 116.39 ps at TT (at most 60) at u_fill.u_evict.gen_slot[2].line_q[14], 139 of 18,216 clock pins over, in both modes; the other 14 items pass
   * - electrical
     - open
     - slew over 0.32 ns on 3,947 pins at SS (worst 0.608 ns at _150823_/B), 283 at TT and 102 at FF; capacitance over its limit on 38 to 43 pins (worst 36.4 fF against 23.0 fF at _145380_/Y)
   * - IR drop
     - pass
     - 1.36% (9.52 mV) on VDD at line-tag SRAM 2, 1.07% (7.51 mV) on VSS
   * - power
     - pass
     - 102.5 mW on the workload at TT (73.8 mW of it the SRAMs' stated power)

Passed as well: lock, size, placement, structure, design, grid, crossings, equiv, bench, coverage, parasitics, corners, macros, gatesim, exceptions, constrained, sdc, rtl, mutants and goals. The run wrote its figures to runs/signoff.csv.

The project's own checks on the same final netlist and layout: scan shift simulation, all 16 chains shift (chain 15: 128 bits after 1,209 inverting stages, 156 s); four-state reset simulation, every control output known after reset (27 s); lockstep simulation of RTL and netlist, 0 mismatches in 265,610 known output samples over 12,797 clk and 1,604 pclk cycles (369 s); layout check on the final databases of route-a-7 and route-b-5, all items pass (A 50.3% at the floorplan and 53.5% at the end, SLVT 15.0% of 139,802 cells; B 51.1% and 54.3%, at most 55%, SLVT 15.5% of 143,742 cells; outline, 736 pin shapes and 20 macros identical).

signoff-b-5
-----------

``signoff run signoff/fillet_cta_quota.toml -j 5 --record`` on route-b-5's final database, GDS and netlist, with the pending list from which signoff-b-4's stale lvs and drc rows had been removed (runs/signoff_b_4.rst), beside revision A's route and then signoff-a-4. It ran for 64 minutes and ended::

    SIGNOFF OPEN fillet_cta_quota (not signed off): 24 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal signoff-b-4's: one M3 spacing marker between VSS and _069200_ at x 347.03 um, y 123.66 um in the routing check; setup -0.299 ns at SS (621 endpoints, 32.81 ns in all), hold -0.036 ns at FF; 4,473 pins over the slew limit at SS; clock slew 134.24 ps at TT on 92 pins; IR drop 1.37% on VDD and 1.24% on VSS; 103.0 mW.
