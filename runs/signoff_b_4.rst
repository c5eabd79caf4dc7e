Full sign-off of revision B's route-b-5
=======================================

signoff-b-4
-----------

``signoff run signoff/fillet_cta_quota.toml -j 5 --record`` (signoff 1.6d) on route-b-5's final database, GDS and netlist, finished without the ECO (runs/route_b_5.rst), with the pending list of commit f86de01, beside revision A's route on ten threads (route-a-7). It ran for 71 minutes and ended::

    SIGNOFF FAIL fillet_cta_quota (not signed off): 22 passed; failed: drc, lvs; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both failures are the pending list's: lvs and drc now pass on the layout, and their rows, written for route-b-4's 52 shorts and 9 failing rules in the window above line-tag SRAM 1, had nothing left under them ("nothing fails under the pending row fillet_cta_quota:lvs: remove the row", and the same for drc). Both rows are removed and the other rows of revision B carry this run's figures (signoff-b-5 runs again with that list).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures and notes
   * - lvs
     - pass (row stale)
     - no short and no open between the GDS's traced metal and the netlist; asap7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins
   * - drc
     - pass (row stale)
     - every judged rule passes on the 149 of 742 windows that the deck drew; 109,041 markers in 17 rules that stock blocks break too are not judged
   * - routing
     - open
     - 5 of 6 items pass; one M3 spacing marker between VSS and _069200_ at x 347.03 um, y 123.66 um (against 323 shorts and 835 other markers on route-b-4)
   * - slack
     - open
     - setup -0.299 ns at SS from u_fill.fq_page[2] to u_lookup.u_index.early_mapped[2] (621 of 38,944 endpoints, 32.81 ns in all); output setup -0.089 ns to fb_wr_req_data[0] (31 of 307); hold -0.028 ns at SS (18 endpoints), -0.023 ns at TT (22) and -0.036 ns at FF (41, u_lookup.la_op[33] to u_lookup.gen_bank[3].tg_op_local[9]), the same in both modes
   * - clocks
     - open
     - clock slew 134.24 ps at TT (at most 60) at u_lookup.gen_bank[1].tg_op_local[16], 92 of 18,636 clock pins over, in both modes; the other 14 items pass
   * - electrical
     - open
     - 1 of 13 items passes: slew over 0.32 ns on 4,473 pins at SS (worst 0.682 ns at _194292_/B), 470 at TT and 193 at FF; capacitance over its limit on 23 to 29 pins (worst 37.4 fF against 23.0 fF at _151183_/Y)

Passed as well: lock, size, placement, structure, design, grid, crossings, equiv, bench, coverage, parasitics, corners, power (103.0 mW), IR drop, macros, gatesim, exceptions, constrained, sdc, rtl, mutants and goals. The run wrote its 17 figures to runs/signoff.csv.

The project's own checks on the same final netlist: scan shift simulation, all 16 chains shift (186 s); four-state reset simulation, every control output known after reset (30 s); lockstep simulation of RTL and netlist, 0 mismatches in 293,495 known output samples over 13,969 clk and 1,751 pclk cycles (405 s).

The slew misses sit on long nets driven by x1 and x2 cells (a probe on route-b-4's final database and parasitics: NOR2x1 and AOI21x1 drivers of 75 to 100 um nets over the data banks, BUFx2 drivers of 100 to 170 um nets with ten loads). Against the platform's estimate of 0.173 fF per um of half-perimeter, which the repairs before routing use, the extracted wire capacitance of route-b-4's nets ran at a median 1.22 to 1.39 times and at the 90th percentile 1.67 to 1.87 times, in every band of net length from 5 to over 100 um.
