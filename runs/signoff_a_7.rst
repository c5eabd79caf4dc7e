Sign-off of revision A on this RTL (signoff-a-7)
===============================================

``signoff run signoff/fillet_cta.toml -j 14 --record`` on the final database, GDS and netlist of route-a-11 after eco-a-9, built with ``make LEVEL=fillet_cta ECO=run gds`` from commit 7f2f19e (runs/eco_a_9.rst). The pending rows were those of commit 9a57b39 with the slack row rewritten from the ECO's report and the clock row kept, since the port-register spread had not been read on this layout. It took 51 minutes and ended::

    OPEN  slack        32 of 39 items passed
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row fillet_cta:clocks: remove the row
    PASS  routing      6 of 6 items passed, 3082 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fillet_cta (not signed off): 26 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack (open): setup -0.086 ns at SS from the input fb_wr_req_ready into u_fill.u_write.tail_addr[25] (142 of 41,475 endpoints, 3.53 ns in all). Hold -0.017 ns at SS, -0.031 ns at TT and -0.041 ns at FF in both modes (28, 97 and 136 endpoints), every one into data bank 7's SRAM write data, for example from u_lookup.gen_bank[7].u_bank.gen_entry[2].data[92] to wd_in[92]. The ECO's useful-skew step had given that SRAM's clock pin a BUFx2, and the latest SRAM clock arrival rose from 564.4 ps at the global route to 662.9 ps. The step now leaves the SRAMs out.
- clocks: 16 of its 17 items pass, clock slew at TT and the port registers' spread among them, and the 17th is its stale pending row. The check fails only because its pending row was still there ("nothing fails under the pending row fillet_cta:clocks: remove the row"). The row is removed. The cloned clock gates and the ECO's 30 ps window for port registers have closed the spread that signoff-a-6 read at 84.3 ps.
- Passed, 26: lock, size, structure, design, equiv, grid, bench, coverage, placement, lvs, gatesim, crossings, drc, mutants, power, macros, electrical, parasitics, corners, rtl, ir, exceptions, constrained, sdc, routing, goals.
- record: 22 figures written to runs/signoff.csv.
