Full sign-off of revision B's route-b-4
=======================================

signoff-b-2
-----------

``signoff run signoff/fillet_cta_quota.toml -j 10 --record`` (signoff 1.6d) on route-b-4's final database, GDS and netlist, finished without the ECO (runs/route_b_4.rst), with the flow of commit f8b75be and the pending list of commit 7fce94c, beside the last iterations of revision A's ECO route. It ran for 45 minutes and ended::

    SIGNOFF FAIL fillet_cta_quota (not signed off): 22 passed; failed: record; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The one failure is the pending list's: the row fillet_cta_quota:record, which stood for the missing row of figures in runs/signoff.csv, no longer had anything under it once this run wrote its 17 figures there ("nothing fails under the pending row fillet_cta_quota:record: remove the row"). The row is taken off in the commit of this record, and the other rows of revision B now carry this run's figures; the run has not been repeated with the corrected list.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures and notes
   * - routing
     - open
     - 4 of 35 items pass; 323 shorts (190 on M2, 65 on M4, 62 on M3), 549 end-of-line keep-out, 131 end-of-line spacing, 99 metal spacing and 55 cut spacing markers, all but one (M3 spacing to VDD at x 363.4 um, y 109.9 um) at x 269 to 277 um, y 110 to 124 um, above line-tag SRAM 1
   * - lvs
     - open
     - 52 shorts between nets, among them VDD to VSS; asap7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins
   * - drc
     - open
     - 9 judged rules fail on the 149 of 742 windows that the deck drew (62 M4.S.2, 9 V4.S.1-2-3, 8 M4.AUX.3, 6 M4.S.1, 6 M5.S.2, 3 V6.S.1-2-3, 2 M6.S.2, 2 V3.S.2, 2 V5.S.1-2-3), all at x 270 to 277 um, y 113 to 123 um; 108,964 markers in 17 rules that stock blocks break too are not judged
   * - slack
     - open
     - setup -0.322 ns at SS from u_lookup.tg_kind[1] to u_lookup.l2_rsp_data[11] (824 of 38,944 endpoints, 70.94 ns in all); output setup -0.175 ns to fb_wr_req_data[18] (43 of 307); hold -0.026 ns at SS (scan_in[12] to u_alloc.head[5][6] SI), -0.017 ns at TT and -0.019 ns at FF (43 endpoints, into scan inputs), the same in both modes; shift-mode setup passes, where route-b-1's run had missed it by 0.708 ns
   * - clocks
     - open
     - clock slew 112.83 ps at TT (at most 60) at u_fill.u_evict.gen_slot[3].line_q[7], 173 of 18,636 clock pins over, in both modes; the other 14 items pass
   * - electrical
     - open
     - 1 of 13 items passes: slew over 0.32 ns on 4,624 pins at SS (worst 0.722 ns at _154955_/B), 504 at TT and 203 at FF; capacitance over its limit on 38 to 40 pins (worst 35.7 fF against 23.0 fF at _157215_/Y)
   * - IR drop
     - pass
     - 1.37% (9.57 mV) on VDD at line-tag SRAM 2, 1.15% (8.06 mV) on VSS
   * - power
     - pass
     - 103.1 mW on the workload at TT
   * - mutants
     - pass
     - survivors rtl/cta_fill.v line 733 and rtl/fillet_cta.v line 170, both equivalent (README)

Passed as well: lock, size, placement, structure, design, grid, crossings, equiv, bench, coverage, parasitics, corners, macros, gatesim, exceptions, constrained, sdc, rtl and goals (hit throughput 900 a kcycle, maps 63 a kcycle, hit latency 5 cycles). The run wrote its 17 figures to runs/signoff.csv.

The project's own checks on the same final netlist and layout: scan shift simulation, all 16 chains pass (166 s); four-state reset simulation, every control output known after reset (27 s); lockstep simulation of RTL and netlist, 0 mismatches in 293,495 known output samples over 13,969 clk and 1,751 pclk cycles (390 s); layout check on the final databases of both revisions, all items pass (B 51.1% at the floorplan and 54.3% at the end, at most 55%; SLVT 15.6%; outline, 736 pin shapes and 20 macros identical to A's).
