Project history
===============

The status of the project as the README gave it at commit c5d5f66, before the closure runs. Each run named here has its record in this folder.


Figures in this file come from the RTL of commit 6c2640e (the frozen RTL of 3ddad78 with the bank copies of the TG operation) and the runs that runs/README.rst lists with their commits: for revision A the route route-a-7 (flow of 1edfbe1, with the soft blockage over the line-tag channel's north mouth), finished without the ECO, its full sign-off run (runs/signoff_a_4.rst, runs/signoff.csv) and the project's checks on it; route-a-6 (flow of c2e878d) is the route before that blockage, and the ECO runs (eco-a-1, eco-a-2) started from it; for revision B the route route-b-5 (flow of 1edfbe1, with the soft blockage over the line-tag channel's north mouth), finished without the ECO, its full sign-off runs (runs/signoff_b_4.rst, runs/signoff_a_4.rst section signoff-b-5, runs/signoff.csv) and the project's checks on it; route-b-4 (flow of 5d6f362) is the route before that blockage. Rows that name route-a-1 or route-b-1 come from the frozen RTL and the earlier flow.

Closed at that commit:
- The specification of the ports, registers and carve-out, and the plan with its sizing, floorplan and clocking.
- Murphi models of the carve-out messages, the lookup pipeline and the register bridge (`make model`, all three pass).
- Full-size RTL of both revisions with FILL_ENTRIES = 16, and the twelve bench runs, which pass on both revisions. Random seeds 1 to 60 of the random run also pass on both revisions as a probe.
- Sign-off's function checks pass on both revisions: design, bench, coverage (A 98.9% of lines and 98.7% of branches, B 98.9% and 98.7%) and mutants. The review and zero runs catch four of the six survivors of the earlier draws, among them both control survivors. Each revision's draw leaves the same two survivors, both equivalent by reading the RTL: a stuck bit of fill entry 15's address OR, whose input is 0 whenever entry 15 is the one selected entry, and the initialization-done flag, which is only read while init_busy is 1.
- RTL freeze is declared at commit 3ddad78 (FILL_ENTRIES = 16): synthesis gave 125,005 cells for revision A and 129,363 for revision B, and the 50% starting utilization gives a core of 522.72 x 129.60 um (67,745 um2) and a die of 524.88 x 131.76 um (69,158 um2) for both revisions (doc/plan.rst, Floorplan). An RTL change from here on needs a reason from a report, a review finding or a failing test. One has followed, for grt-a-9's worst setup path: each bank reads the TG operation's quad, states and mask from a register copy of its own (commit 6c2640e, runs/grt_a_10.rst), which gives 125,537 cells for A and 129,086 for B. With it the global-route overflow of A fell from 121 to 32 and its detailed route from about five hours to 1 hour 36 minutes.
- Revision A is routed on this RTL (route-a-7): no router violation after 9 iterations, and a final database, GDS and netlist without the ECO. Its full sign-off run ends SIGNOFF OPEN: lock, size, placement, structure, design, grid, crossings, equiv, rtl, bench, coverage, mutants, gatesim, power, IR drop, macros, parasitics, corners, routing, lvs, drc (on the 149 windows that it draws), sdc, constrained, exceptions and goals pass; slack, clocks and electrical are open with their figures in signoff/pending (runs/signoff_a_4.rst). Route-a-6, before the blockage, had left 17 router violations at the west edge of line-tag SRAM 1 (runs/signoff_a_3.rst).
- Revision B is routed on this RTL (route-b-5): one router violation after 17 iterations in 1 hour 34 minutes, and a final database, GDS and netlist without the ECO. Its full sign-off run passes lvs and drc, whose pending rows it found stale (SIGNOFF FAIL on those two rows alone, now removed); routing (one M3 spacing marker), slack, clocks and electrical are open with their figures in signoff/pending (runs/signoff_b_4.rst). Route-b-4, before the blockage, had ended SIGNOFF OPEN with 1,181 router violations (runs/signoff_b_3.rst).
- The project's checks on the final netlists of route-a-7: the scan shift simulation passes through all 16 chains (chain 15: 128 bits after 1,209 inverting stages), the four-state reset simulation finds no unknown control output, and the lockstep simulation of the RTL and the netlist finds 0 mismatches in 265,610 known output samples over 12,797 clk and 1,604 pclk cycles. The same three checks pass on route-b-5's final netlist: all 16 chains shift (chain 15: 128 bits after 1,237 inverting stages), no unknown control output after reset, and 0 mismatches in 293,495 known output samples over 13,969 clk and 1,751 pclk cycles. The layout check passes on the final databases of route-a-7 and route-b-5: A 50.3% at the floorplan and 53.5% at the end, B 51.1% and 54.3% (at most 55%), SLVT 15.0% and 15.5%, outline, 736 pin shapes and 20 macros identical.
- Revision B's rtl check passes with signoff 1.6d on the RTL with the bank copies, run alone on grt-b-8's database (294 outputs, 18,857 registers and 1,764 macro inputs proved equal, runs/rtl_b_1.rst). Earlier versions of the check left registers that synthesis merged without a partner on revision B; that item is off the pending list.
- The shift constraints hold rst_n and presetn released, as the tester does while it shifts; route-a-7's sign-off run meets setup in shift mode (0.965 ns at SS).
- Placement repairs at both corners, as the later stages do; hold is repaired with the kit's hold buffers (runs/cts_a_4.rst).
- The routing stage runs the router on jemalloc, which hands back each batch of workers' memory when the batch ends, in passes that each save their database; a pass that stops on a pin without an access point (DRT-1231) runs again with that pin's net unrouted (flow/route_retry.sh). A route is one pass of 17 iterations: a continuation pass restarts the router's schedule with three weak iterations, and the router's 17th iteration rips up more (route-a-5: 562 to 3,018 violations) (runs/route_a_4.rst, runs/route_a_5.rst, runs/route_a_6.rst).
- The global-route overflow's cause and its fix: over the 84 um band only M6 runs horizontally, and the banks' long-way buses filled it. With the grid's M6 straps every 10.8 um and 10% global-route reserve on M4 to M7, and the bank copies, revision A keeps 32 overflow (runs/congestion_a_1.rst, runs/grt_a_10.rst).

Open at that commit:
- Nothing is signed off. signoff/pending lists each check that fails, with its figure.
- Revision A's timing after routing, without the ECO (runs/signoff_a_4.rst): setup -0.197 ns at SS (482 endpoints, 19.8 ns in all) into the index's early registers, where the fill queue's page and the unmap request select one of 256 index sets through a BUFx2 tree that synthesis built; output setup -0.067 ns on frame-buffer write data; hold -0.018 ns at SS and -0.002 ns at FF into scan inputs; 3,947 pins over the slew limit at SS and up to 43 over their capacitance limit; clock slew up to 116 ps at TT on 139 clock pins. The register clock arrivals spread from 417 to 563 ps (runs/route_a_7.rst).
- The timing ECO (runs/eco_a_1.rst, runs/eco_a_2.rst): its repair on route-a-6's extracted parasitics now mends the clock leaves first (33 BUFx12 added and 14 leaf buffers sized up on the 42 clock nets whose registers saw over 55 ps of clock slew at SS), then takes setup from -282 to -128 ps and meets hold before its route, but cannot buffer the broadcast drivers of the worst paths (RSZ-0075). Its route now routes every net again from the kept guides, since routing the changed nets alone met DRT-1231 on untouched pins; that route converged slower than route-a-6's and ended with 470 violations against 17, and the extracted layout after it reads setup -241.8 ps and hold -29.6 ps, so the full reroute lost most of the repair's gain; route-a-6 without the ECO stayed revision A's layout. With the line-tag mouth freed, both routes are clean, and the ECO (repair, then every net routed again from its guides) has not yet run to its end on route-a-7 or route-b-5. Its repair alone on route-a-7 (eco-a-3, 7 minutes) mended 42 clock leaves, took setup from -196.7 to -130.6 ps on the flow's extraction and met hold; its route, about 1.5 hours with the machine's memory to itself, and a sign-off run after it have not run. That repair counts 741 slew violations where sign-off counts 3,947 pins over the limit on the same layout, so it may not close the electrical check (runs/eco_a_3.rst).
- Revision B's routing (route-b-5): one M3 spacing violation between a signal and VSS at x 347.0 um, y 123.7 um, at the north mouth of the channel between data banks 0 and 1, which the router's last three iterations did not take. The soft blockage over the line-tag channel's mouth took the global-route overflow from 351 to 87 and the router's violations from 1,181 to one (runs/grt_b_9.rst, runs/route_b_5.rst); the 87 overflow left lies over data bank 1's pin edge.
- Revision B's timing after routing, without the ECO (runs/signoff_b_4.rst): setup -0.299 ns at SS (621 endpoints, 32.8 ns in all) into the index's early registers, output setup -0.089 ns on frame-buffer write data, hold -0.028 ns at SS and -0.036 ns at FF, 4,473 pins over the slew limit at SS, and clock slew up to 134 ps at TT on 92 clock pins. The slew misses sit on long nets driven by x1 and x2 cells: the extracted wire capacitance runs at a median 1.35 times, and on one net in ten over 1.86 times, the platform's estimate per um of half-perimeter that the repairs before routing use (runs/signoff_b_4.rst).
- On this machine's 47 GB one detailed route needs the memory to itself in its 0th to 2nd iterations (42 to 48 GB); from the 3rd on a route holds 1 to 25 GB, and route-b-4's later iterations ran beside the ECO's route without swapping more than 6 GB. Two routes in their 0th iterations side by side swapped 27 GB within ten minutes (route-b-5), so the second starts at the first's 3rd iteration.
- The SRAMs are clocked about 30 ps after the registers' mean (route-a-7's clock report: 495 ps against 467 ps), which adds to their 50 ps of input hold.
- The review run's check that lookups of one page share one index read tests a property that the specification's Performance section now states. It was added to catch the drain-counter mutant, whose only effect at the ports is a second index read.
- Synthesis gives 125,537 cells for revision A and 129,086 for B against the specification's planned 92,000 and 100,000, inside the size bar.
- The hit throughput of 900 operations per 1,000 cycles meets its goal with no margin, because the workload offers exactly 0.9 a cycle.
- CI takes 35 to 45 minutes against an aim of 20, most of it the function checks and the placement of revision A.
- Time: from a clean checkout on this machine, synthesis to global route takes about 30 minutes for both revisions side by side, one revision's detailed route 1.5 hours for A (route-a-7) and for B (route-b-5, on nine threads; route-b-4 before the line-tag mouth blockage took 5 hours, its later iterations on about one core), and a full sign-off run about 47 minutes on ten threads.
