Sign-off of revision A on the mended RTL, without the ECO (signoff-a-9)
======================================================================

``signoff run signoff/fillet_cta.toml -j 13 --record`` on the final database, GDS and netlist of route-a-12 (runs/route_a_12.rst), finished with ``ECO=skip`` after eco-a-11's route was stopped (runs/eco_a_11.rst). The checkout was main at commit 1e564c3, whose RTL (that of 1c1c6b6) the layout implements, with the pending rows of signoff-a-8. The scan, four-state and lockstep checks and the hand-off views ran beside it on two threads. It ended::

    FAIL  electrical   7 of 13 items passed, 1521 s
    OPEN  slack        32 of 39 items passed, 1527 s
    FAIL  clocks       13 of 16 items passed, 2188 s
    PASS  routing      6 of 6 items passed, 2703 s
    SIGNOFF FAIL fillet_cta (not signed off): 25 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 45 minutes.

- slack (open on signoff-a-8's row): setup -0.084 ns at SS from u_fill.fq_entry[0] into u_lookup.ix_page_busy, 171 of 41,871 endpoints and 3.80 ns in all. Hold misses by 0.023 ns at SS, 0.013 ns at TT and 0.010 ns at FF, on 2 to 6 endpoints from scan_in[14] and scan_en into scan inputs and enables. Of the 171 endpoints, 44 start at the input fb_rd_rsp_id (worst -0.059 ns, into the fill entries' clock gate enables), 12 at fb_wr_req_ready (worst -0.017 ns, into the write head's address registers, where signoff-a-8 had 55 tail data registers), and 61 at the data banks' bypass select (tg_take_index).
- clocks (failed): up to 93.9 ps of clock slew at TT on 961 of 19,938 clock pins (at most 60 ps), worst at u_fill.u_pool.gen_payload[25].op_q[51], on the nets that a clock gate drives without a buffer. One port register, u_fill.u_write.fb_wr_req_addr[26], is clocked 69.0 ps after the mean (at most 62.5 ps).
- electrical (failed): 166 pins over the 0.32 ns slew limit at SS (worst 0.400 ns at data bank 3's write-buffer entry data inputs), 5 at TT and 9 at FF.
- Passed, 25: lock, size, structure, design, placement, grid, crossings, equiv, bench, coverage, gatesim, lvs, drc, mutants (48 caught, 1 proved equivalent, 2 survivors), parasitics, corners, rtl, power, macros, exceptions, constrained, sdc, ir, routing, goals.
- record: 25 figures written to runs/signoff.csv.

The three failing checks are those that the ECO repairs: its first round on this database (eco-a-11) split 109 of the gate-driven clock nets and repaired setup to -18.8 ps and hold to -3.2 ps, but its route did not finish. After the run, signoff/pending was rewritten from these results, with a row each for slack, clocks and electrical.

The flow's final report, on the same extraction with both corners loaded, read -83.8 ps of setup and -55.2 ps of hold.

The project's own checks on the same final database:

.. code-block:: text

    scan_shift: all 16 chains shift                                             (180 s)
    four_state: every control output known after reset                           (38 s)
    lockstep: PASS fillet_cta on build/fillet_cta/6_final.odb: 12158 clk and 1524 pclk cycles, 259920 port samples:
      254851 known and equal, 0 netlist unknown, 5069 RTL unknown, 0 mismatches, 0 other failures   (384 s)

The hand-off views of revision A were written from this database by the commands of ``make handoff`` for that level alone, in 12 minutes on two threads, and ``scripts/check_views.py`` passed on them (641 of 641 LEF pins labelled on their shapes). Revision B has no final database, so the comparison of the two revisions' abstracts did not run.
