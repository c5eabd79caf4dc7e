Full sign-off of revision A's route-a-6
=======================================

signoff-a-3
-----------

``signoff run signoff/fillet_cta.toml -j 8 --record`` (signoff 1.6d) on route-a-6's final database, GDS and netlist, finished without the ECO (runs/route_a_6.rst), with the flow of commit 974be84 and the pending list of the commit that holds this record. It ran for 48 minutes, the ECO's route beside it for its first 25, and ended::

    SIGNOFF OPEN fillet_cta (not signed off): 23 passed; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run on the same files 55 minutes before (-j 10) had given the same figures and ended SIGNOFF FAIL, only because the drc check found nothing under the pending row that the earlier layout had needed ("nothing fails under the pending row fillet_cta:drc: remove the row"). The row was taken off, and the run was repeated.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures and notes
   * - routing
     - open
     - 4 of 16 items pass: no open net among 140,277 signal nets, no wire outside the die; 7 shorts (six on M2 and one on M6 at x 265.8 to 269.3 um, y 111 to 115 um, and VDD to _100376_ on M3 at x 174.3 um, y 40.8 um) and 9 other rule markers (cut spacing on V3 and V4, end-of-line on M2, metal spacing on M1 to M4, one of them to line-tag SRAM 1); wire length 1.785 m, 1,930,191 vias
   * - lvs
     - open
     - 6 shorts between nets, among them VDD to _100376_; asap7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins
   * - drc
     - pass
     - on the 149 of the die's 742 windows that the deck draws, which need not include the window of the router's violations; 107,796 markers in 16 rules that stock blocks break too are not judged
   * - slack
     - open
     - setup -0.282 ns at SS from u_alloc.ur_valid to u_lookup.u_index.ix_read_pointer[1] (380 of 38,104 endpoints, 20.06 ns in all); output setup -0.124 ns to fb_wr_req_data[4] (89 of 307); hold -0.051 ns at SS, -0.038 ns at TT and -0.033 ns at FF from a waiting-pool payload register into u_lookup.u_index.la_upper[10]'s scan input (40, 17 and 29 endpoints); the same hold in shift mode; shift setup met (0.984 ns at SS)
   * - clocks
     - open
     - clock slew 112.97 ps at TT (at most 60) at u_fill.u_evict.gen_slot[0].line_q[11], 147 of 18,216 clock pins over, in both modes; the other 14 items pass (clock skew 143.6 ps and port skew 38.1 ps are recorded figures)
   * - electrical
     - open
     - 1 of 13 items passes: slew over 0.32 ns on 4,179 pins at SS (worst 0.609 ns), 388 at TT and 160 at FF; capacitance over its limit on 37 pins at SS and TT and 43 at FF (worst 43.5 fF against 23.0 fF at _154920_/Y, then _121296_/Y)
   * - IR drop
     - pass
     - 1.36% (9.55 mV) on VDD at line-tag SRAM 2, 1.07% (7.5 mV) on VSS
   * - power
     - pass
     - 102.4 mW on the workload at TT, 73.8 mW of it in the SRAMs
   * - mutants
     - pass
     - 28 of 30 caught, and 20 of 20 in control logic; survivors rtl/cta_fill.v line 733 and rtl/fillet_cta.v line 170, both equivalent (README)
   * - coverage
     - pass
     - 98.9% of lines (1,520 of 1,537) and 98.7% of branches (733 of 743)

Passed as well: lock, size, placement, structure, design, grid, equiv, bench, crossings, gatesim, parasitics, corners, macros, exceptions, constrained, sdc, rtl and goals (hit throughput 900 a kcycle, maps 63 a kcycle, hit latency 5 cycles). The run wrote its 17 figures to runs/signoff.csv.

The project's own checks on the same final netlist and layout: scan shift simulation, all 16 chains pass (190 s); four-state reset simulation, every control output known after reset (30 s); lockstep simulation of RTL and netlist, 0 mismatches in 265,610 known output samples over 12,797 clk and 1,604 pclk cycles (393 s); layout check, passes with grt-b-8's database standing for revision B's final one (A 50.3% at the floorplan and 53.4% at the end, SLVT 16.2%).
