First full sign-off run of revision B
====================================

``signoff run signoff/fillet_cta_quota.toml -j 8 --record`` ran on route-b-1's final database, GDS and netlist, with the pending list of commit 7449a78, beside revision A's second run for its first hour. The checks that it had finished after 1 hour 40 minutes:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures and notes
   * - lock, design, size, structure, grid, equiv, crossings, bench, placement, coverage, gatesim, power, macros, parasitics, corners
     - pass
     - the final netlist equals the synthesized one (equiv) and the bench passes on it (gatesim); the crossing and structure checks pass with revision B's entries
   * - mutants
     - pass
     - six survivors, the same lines as revision A's draw: two in control logic (rtl/cta_fill.v line 917, rtl/cta_index.v line 372) and four others
   * - lvs
     - open
     - 1,312 shorts, VDD to VSS among them
   * - electrical
     - open
     - slew over 0.32 ns on 7,582 pins at SS (worst 0.936 ns), 1,389 at TT and 640 at FF; capacitance over the limit on 31 to 38 pins (worst 57.8 fF against 46.1 fF)
   * - slack
     - open
     - setup -0.499 ns at SS (3,816 of 38,552 endpoints, 600 ns in all), worst u_lookup.la_line[1] to data bank 7's SRAM address; output setup -0.052 ns (28 of 307); hold -0.066 ns at SS (93 endpoints) and -0.045 ns at FF (353); in shift mode setup -0.708 ns at SS from rst_n into u_fill.u_write.response_valid (5,099 endpoints) and output setup -4.06 ns from presetn to apb_pready, the test-mode reset bypass that revision A's run shows too
   * - drc
     - open
     - 12 judged rules fail on the 149 of 742 windows that the deck drew, among them M4.S.2 (402), M4.S.1 (322) and M4.AUX.3 (288), most at x 277 to 283 um, y 116 to 122 um, above the line tags
   * - rtl
     - fail
     - 323 points differ between the final netlist and the RTL (710 registers' next states, 9 outputs, 124 SRAM inputs) and 40 are undecided; 78 RTL registers and 42 netlist registers have no partner, among them registers of the same name on both sides (u_lookup.u_index.ix_read_valid, u_lookup.gen_bank[*].u_bank.used, u_lookup.ix_kind). Revision A's same check passes on a netlist with the same merged registers. The cause is not found yet; the row in signoff/pending says so
   * - routing
     - not finished
     - the routing check had judged three of its six strips at the first tile size when the run had to be stopped for the session's time
   * - ir, sdc, constrained, exceptions
     - pass
     - static drop within the limit at the bump feed points
   * - clocks
     - open
     - port registers' arrival up to 0.065 ns from their mean at SS (3 of 3,210 beyond 0.0625 ns); clock slew up to 117 ps at TT on 141 of 18,440 clock pins (at most 60 ps)
   * - goals, record
     - not reached
     - they run after the routing check

The run had not ended when the session's time ran out, so it has no verdict line, and revision B's figures are not in runs/signoff.csv yet; signoff/pending lists the record as open. Once the rtl row is settled and the routing check can end, the verdict would be SIGNOFF OPEN on the checks above.
