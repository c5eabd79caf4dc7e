Sign-off of revision A after both ECO rounds (signoff-a-8)
=========================================================

``signoff run signoff/fillet_cta.toml -j 8 --record`` on the final database, GDS and netlist of route-a-11 after eco-a-9 and eco-a-10 (runs/eco_a_10.rst), in a checkout of commit 6fe20a8 with the RTL of d62d316, which that layout implements. The testbench was that of 6fe20a8, whose stream run measures the fill rate from the entries' turns. The pending rows were those of main with the slack row rewritten from the flow's final report and a bench row for the fill rate of that RTL. Revision B's first ECO route ran beside it on 8 threads. It took 61 minutes and ended::

    OPEN  bench        15 of 16 items passed
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      22 of 24 items passed
    OPEN  slack        38 of 39 items passed
    PASS  routing      6 of 6 items passed, 3661 s
    SIGNOFF FAIL fillet_cta (not signed off): 22 passed; failed: coverage, mutants, gatesim; open: bench, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- slack (open): setup -0.088 ns at SS from the input fb_wr_req_ready into u_fill.u_write.tail_data[117] (55 of 41,475 endpoints, 1.08 ns in all), against -0.086 ns on 142 endpoints and 3.53 ns in signoff-a-7. Hold passes at SS, TT and FF in both modes (worst +0.005 ns), where signoff-a-7 read -0.041 ns at FF. The other 38 items pass.
- bench (open), coverage and mutants (errors) and gatesim (failed) all stop on one run: the stream run's fill rate, 37.56 fills per 1,000 cycles from a 426-cycle entry turn against at least 38.00, on the RTL and on both netlists. That RTL predates the fill table's late slots, and the stream run on the current RTL passes (409 cycles, 39.12). Coverage and mutants cannot run while a bench run fails, so they were not judged on this layout. Every other gate-level run passes on the synthesized and the final netlist.
- Passed, 22: size, structure, design, equiv, grid, lvs, placement, crossings, drc, electrical, parasitics, corners, power, macros, rtl, exceptions, ir, clocks, constrained, sdc, routing, goals.
- lock is not applicable in that checkout; the lock check passes in the function checks of the current RTL.
- record: 21 figures written to runs/signoff.csv.

The flow's final report on one corner read -60.9 ps on the same path, and the second round's report with both corners loaded -95.0 ps. Sign-off's -88.2 ps lies between.
