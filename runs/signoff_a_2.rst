Second sign-off run of revision A
================================

``signoff run signoff/fillet_cta.toml -j 3 --record`` ran on route-a-1's final database, GDS and netlist again, with the pending list of commit 2717fc3 (the first run, runs/signoff_a_1.rst, had not finished its routing check). It ran for 5 hours 20 minutes, 56 minutes of them paused while revision B's detailed routing needed the machine's memory, and ended::

    SIGNOFF OPEN fillet_cta (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its 17 figures to runs/signoff.csv. Every figure that the first run had measured came out the same. What the first run had not reached:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures and notes
   * - routing
     - open
     - 22,487 rule violations, the router's own checker run again tile by tile at three tile sizes: 5,889 end-of-line keep-outs on M2 and 1,992 on M3, 635 cut-spacing-table violations on V3 and 335 on V4, and 103 cut shorts on V2, among others; 4 of the check's 40 items pass
   * - mutants
     - pass
     - six survivors, the same as the first run's: two in control logic (an inverted reset of a fill entry's drain counter, rtl/cta_fill.v line 917, and the index's dirty-bit set decode stuck at 1, rtl/cta_index.v line 372) and four others (rtl/cta_fill.v lines 733 and 904, rtl/cta_fb_write.v line 335, rtl/fillet_cta.v line 170)
   * - goals
     - pass
     - hit_ops_per_kcycle 900, map_ops_per_kcycle 63, hit_latency_cycles 5
   * - slack, shift mode
     - open
     - setup -0.692 ns at SS from rst_n into u_regs.u_bridge.warmup (4,927 endpoints) and output setup -4.06 ns from presetn to apb_pready: with test_mode at 1 the reset synchronizers pass their ports straight through (rtl/cta_reset_sync.v), so the shift constraints time each reset port as data into the registers' synchronous resets and into apb_pready
   * - record
     - written
     - setup_slack_ns is the worst of both modes (-4.06 ns, the shift-mode output path above); hold_slack_ns -0.169 ns, power 103.2 mW, wire length 2.00 m, cell area 19,302 um2

The shift-mode reset paths were in the first run's slack check as well; its record listed the functional mode's figures only. The tester holds both resets inactive while it shifts, so case analysis on rst_n and presetn in the shift constraints, with that reason, is the next step for them.
