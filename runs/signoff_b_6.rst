Sign-off of revision B on the mended RTL, without the ECO (signoff-b-6)
=======================================================================

``signoff run signoff/fillet_cta_quota.toml -j 12 --record`` on the final database, GDS and netlist of route-b-7 (runs/route_b_7.rst), finished with ``ECO=skip``. The checkout was main at commit 6527be7, whose RTL (that of 1c1c6b6) and flow (that of 042238c) the layout implements, with the pending rows of signoff-b-5 for revision B. Revision A's sign-off ran beside it on three threads. Its results:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2139 s
    PASS  lvs          7 of 7 items passed, 1116 s
    PASS  mutants      2 of 2 items passed, 2199 s
    OPEN  electrical   7 of 13 items passed, 2685 s
    OPEN  slack        32 of 39 items passed, 2707 s
    OPEN  clocks       13 of 16 items passed, 3680 s
    FAIL  routing      6 of 7 items passed, 4990 s
            fail pending/*: nothing fails under the pending row fillet_cta_quota:routing: remove the row
    SIGNOFF FAIL fillet_cta_quota (not signed off): 24 passed; failed: routing; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 1 hour 25 minutes. The routing check failed only on the pending row that signoff-b-5 had left for route-b-5's one router violation: route-b-7 has none, and the row is now removed. Its other six items passed.

- slack: setup -0.134 ns at SS from u_fill.fq_entry[0] into u_lookup.ix_page_busy, 317 of 42,850 endpoints and 7.58 ns in all. Hold misses by 0.004 ns at SS, 0.003 ns at TT and 0.006 ns at FF on one or two functional endpoints from the input fb_rd_rsp_data[60] into fill entry 10's data buffer, and by 0.015 ns at SS in shift from scan_en (5 endpoints).
- clocks: 68.7 ps of clock slew at TT on 2 of 20,358 clock pins, at u_lookup.gen_bank[2].tg_op_local[0] (at most 60 ps), and 11 of 2,751 port registers outside the 62.5 ps spread at SS, worst u_fill.u_write.fb_wr_req_addr[16], clocked at 0.570 ns against a mean of 0.497 ns. signoff-b-5, on the tree of an earlier flow, had read up to 134.2 ps of clock slew on 92 pins.
- electrical: 221 pins over the 0.32 ns slew limit at SS (worst 0.468 ns at _247346_/A2), 25 at TT and 23 at FF. signoff-b-5 had read 4,473 at SS.
- Passed among the others: lock, size, structure, design, grid, equiv, lvs, bench, coverage, placement, crossings, gatesim, power, drc, mutants, parasitics, ir, corners, rtl, macros, exceptions, constrained, sdc.

The three open checks are those that the ECO repairs, and the ECO has not run on this revision. After the run, signoff/pending was rewritten from these results.

The project's own checks on the same final database:

.. code-block:: text

    scan_shift: all 16 chains shift                                             (421 s)
    four_state: every control output known after reset                           (51 s)
    lockstep: PASS fillet_cta_quota on build/fillet_cta_quota/6_final.v: 13024 clk and 1633 pclk cycles, 278445 port samples:
      273376 known and equal, 0 netlist unknown, 5069 RTL unknown, 0 mismatches, 0 other failures   (815 s)

The hand-off views of both revisions were written from the final databases of route-a-13 and route-b-7 by ``make handoff`` on two threads, and ``scripts/check_views.py`` passed on each, with the two abstracts equal but for the macro name (0 of 5,268 lines differ).
