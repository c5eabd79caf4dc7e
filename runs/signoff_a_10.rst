Sign-off of revision A with 24-register ICGx8DC gates, without the ECO (signoff-a-10)
====================================================================================

``signoff run signoff/fillet_cta.toml -j 3 --record`` on the final database, GDS and netlist of route-a-13 (runs/grt_a_24.rst), finished with ``ECO=skip`` because the ECO's route of eco-a-12 could not run beside route-b-7 (runs/eco_a_12.rst). The checkout was main at commit 9a42b55, whose RTL (that of 1c1c6b6) and flow (that of 042238c) the layout implements, with the pending rows of signoff-a-9. It ran on three threads beside route-b-7 and signoff-b-6. Its results:

.. code-block:: text

    OPEN  electrical   7 of 13 items passed, 4989 s
    OPEN  slack        32 of 39 items passed, 5001 s
    FAIL  lvs          6 of 7 items passed, 5119 s
            fail shorts: 1 shorts: _063731_ to net17129
    OPEN  clocks       14 of 16 items passed, 7121 s
    FAIL  routing      4 of 7 items passed, 8862 s
            fail rules/Metal_Spacing/M3: 2 ... VSS and _078330_ at 303.832 117.163 um, VSS and net2571 at 303.832 118.260 um
            fail rules/Short/M2: 1 ... _063731_ and net17129 at 303.903 117.837 um
    PASS  drc          3 of 3 items passed, 9492 s

The mutant check had not ended after 2 hours 40 minutes on three threads when the records of this run were committed, so the run has no verdict here. Of the checks that had ended, 21 passed, among them drc, LVS and routing failed on the router's three violations, and slack, clocks and electrical were open on signoff-a-9's rows. signoff/pending now holds a routing row for those three violations.

- slack: setup -0.103 ns at SS from u_fill.fq_entry[1] into u_lookup.ix_page_busy, 214 of 42,011 endpoints and 4.50 ns in all. Hold misses by 0.011 ns at SS (scan_in[15] into a scan input), 0.002 ns at TT (fb_rd_rsp_data[7] into fill entry 11's data buffer) and 0.008 ns at FF (a line-tag row register, 14 endpoints) in the functional mode, and by 0.027 ns at SS, 0.017 ns at TT and 0.013 ns at FF in shift from scan_en.
- clocks: 64.8 ps of clock slew at TT on 6 of 19,938 clock pins, worst at u_lookup.u_index.valid_bits[273] on the tree leaf clknet_leaf_21_clk_regs, which a BUFx8 drives (at most 60 ps); the port-register spread passes. signoff-a-9, with ICGx4 gates of up to 32 registers, had read up to 93.9 ps on 961 pins and one port register 69.0 ps from the mean.
- electrical: 203 pins over the 0.32 ns slew limit at SS (worst 0.407 ns at _240296_/B2), 17 at TT and 4 at FF.
- lvs: the M2 short between _063731_ and net17129 that route-a-13's router left.
- Passed among the checks that had ended: lock, size, structure, design, equiv, grid, crossings, bench, coverage, placement, parasitics, corners, power, gatesim, macros, ir, rtl, exceptions, constrained, sdc.

After the run, signoff/pending was rewritten from these results.

The project's own checks on the same final database:

.. code-block:: text

    scan_shift: all 16 chains shift                                             (333 s)
    four_state: every control output known after reset                           (50 s)
    lockstep: PASS fillet_cta on build/fillet_cta/6_final.v: 12158 clk and 1524 pclk cycles, 259920 port samples:
      254851 known and equal, 0 netlist unknown, 5069 RTL unknown, 0 mismatches, 0 other failures   (649 s)

They ran beside the sign-off runs, on one thread each.
