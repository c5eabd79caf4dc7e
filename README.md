# Fillet-CTA

Fillet-CTA is the compression-tag allocator of one GPU memory partition. It maps 64 KB compressible pages to 16-line tag groups from a pool of 4,096, answers the L2 slice's lookups and state updates for every 512-byte access, and caches its index and tag lines, which live in a frame-buffer carve-out, in 20 SRAM macros. It is built in ASAP7 for an 800 MHz core clock, in two revisions that share one outline and one pin placement: revision A (level `fillet_cta`) and revision B (level `fillet_cta_quota`), which adds per-context quotas.

![Revision A after route-a-7: cells by kind; the router left no violation](runs/fillet_cta_route.png)

Both revisions, on the RTL with the bank copies of the TG operation (commit 6c2640e), are routed with the current flow, whose floorplan keeps cells out of the north strip over the line-tag channel's mouth. Revision A (route-a-7): global routing left 40 overflow in 40 gcells, over data bank 1's pin edge, and the router left no violation after 9 iterations (1 hour 31 minutes). Finished without the ECO, it has a final database, GDS and netlist, and its full sign-off run judges it SIGNOFF OPEN: 25 checks pass, among them routing, lvs and drc, and slack, clocks and electrical are open with their figures in signoff/pending (runs/signoff_a_4.rst). Nothing is signed off. The timing ECO on the routed layout, which mends the clock leaves and routes every net again from its guides, has not run on these routes; on route-a-6, before the blockage, it ended with 470 router violations in the line-tag window and was not taken (runs/eco_a_2.rst). Revision B (route-b-5): global routing left 87 overflow in 76 gcells, over data bank 1's pin edge, and 17 iterations took 1 hour 34 minutes and left one violation, where route-b-4 without the blockage had left 1,181 in that window after 5 hours. Finished without the ECO, it has a final database, GDS and netlist (runs/route_b_5.rst); its full sign-off run judges it SIGNOFF OPEN: 24 checks pass, among them lvs and drc, and routing (one spacing marker), slack, clocks and electrical are open with their figures in signoff/pending (runs/signoff_a_4.rst, section signoff-b-5). The figures below come from the runs that each row names (runs/README.rst). Timing is at the slow corner with 5% OCV and 40 ps setup uncertainty, and at the fast corner with 10 ps hold uncertainty.

| target | specification | measured | from |
|---|---|---|---|
| core clock | 1.25 ns at SS, 0.63 V, 100 C | A after routing -0.197 ns (482 of 38,104 endpoints fail, 19.8 ns in all), into the index's early registers; output setup -0.067 ns on fb_wr_req_data; B after routing -0.299 ns (621 of 38,944 endpoints, 32.8 ns in all) into the index's early registers, output setup -0.089 ns; on the global route -0.125 ns (A) and -0.144 ns (B); on route-a-6 the ECO's repair took A from -0.282 to -0.128 ns before its route | sign-off of route-a-7; sign-off of route-b-5; grt-a-12, grt-b-9; eco-a-2 |
| hold | met at FF with 10 ps uncertainty | A after routing -0.002 ns at FF (4 endpoints) and -0.018 ns at SS (4), all into scan inputs; B -0.036 ns at FF (41) and -0.028 ns at SS (18); on route-a-6 the ECO's hold repair met it before its route (98 buffers) | sign-off of route-a-7 and route-b-5; eco-a-1 |
| routing | M1 to M7, no overflow, clean | A: 40 global-route overflow in 40 gcells, no router violation, sign-off's routing, lvs and drc checks pass; B: 87 overflow in 76 gcells, one router violation after 17 iterations, one M3 spacing marker in sign-off's routing check, lvs and drc pass | grt-a-12, route-a-7, sign-off of route-a-7; grt-b-9, route-b-5, sign-off of route-b-5 |
| APB and scan shift clocks | 10 ns | constrained; the clock-domain crossings of the register bridge pass sign-off's crossing check; shift mode meets setup with both resets held released | sign-off of route-a-7 |
| port budgets | L2 500 ps, frame buffer 560 ps, MMU 680 ps, APB 5 ns | constrained; after routing A misses output setup by 0.067 ns on 27 of 307 outputs and B by 0.089 ns on 31 (frame-buffer write data) | sign-off of route-a-7 and route-b-5 |
| outline | about 4:1, 50% starting utilization (B at most 55%) | 522.72 x 129.60 um core (67,745 um2), die 524.88 x 131.76 um; A starts at 50.3% and ends at 53.5%; B starts at 51.1% and ends at 54.3% | scripts/check_layout.sh on route-a-7 and route-b-5 |
| pin sides | L2 north, frame buffer south, MMU, APB and test west | held by the floorplan check; outline, 736 pin shapes and 20 macros identical in A and B | scripts/check_layout.sh on route-a-7 and route-b-5 |
| static IR drop | 3% per rail | A 1.36% on VDD (9.52 mV) and 1.07% on VSS (7.51 mV), B 1.37% and 1.24%, fed at the bump points | sign-off of route-a-7 and route-b-5 |
| SLVT share | at most 32% of cells | A 15.0% routed (20,933 of 139,802 cells), B 15.5% routed (22,289 of 143,742 cells) | scripts/check_layout.sh |
| hit latency | at most 6 cycles | 5 cycles | bench, test=latency, in sign-off of route-a-7 |
| hit throughput | at least 900 operations per 1,000 cycles | 900 | bench, test=workload, in sign-off of route-a-7 |
| map throughput | at least 62 maps per 1,000 cycles | 63 | bench, test=workload, in sign-off of route-a-7 |
| mutants | 85% caught, 70% in control logic | 28 of 30 (93.3%) and 20 of 20 in control logic; the two survivors are equivalent | sign-off of route-a-7 |
| cells | planned 92,000 (A) and 100,000 (B) | A 125,537 and B 129,086 after synthesis; A 139,802 and B 143,742 routed, without taps, fillers, decaps and SRAMs | synthesis of 6c2640e; scripts/check_layout.sh |

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs (`scripts/ci.sh`): sign-off's lock, design, bench, coverage and mutant checks on both levels, the flow of revision A through placement with the floorplan checks, and the early constraint checks on both levels |
| `make LEVEL=fillet_cta synth` | ORFS synthesis at the slow corner |
| `make LEVEL=fillet_cta place` | floorplan, macros, pins, power grid, scan insertion and placement, one database per stage under `build/LEVEL/` |
| `make LEVEL=fillet_cta cts`, `grt`, `route`, `final`, `gds` | clock tree, repair and global routing, detailed routing, fill with the final database, DEF and netlist, and the GDS; the final database comes from the routed one without the timing ECO, as route-a-7 and route-b-5 were finished (`ROUTE_WITH_OVERFLOW` must give the reason to route over global-route overflow) |
| `make LEVEL=fillet_cta eco-repair`, `eco`, `ECO=run gds` | the timing ECO on the routed database: clock-leaf and timing repair on extracted parasitics, then every net routed again from its guides and the slack reported; ECO=run finishes from it (runs/eco_a_2.rst: not taken, 470 router violations) |
| `make LEVEL=fillet_cta route` | detailed routing in passes of `ROUTE_PASS_ITERATIONS` (24) iterations up to `ROUTE_ITERATIONS` (17, since the router's 17th iteration rips up more and raised the count in route-a-5), each pass saving its database, so that a stopped route or one with violations left goes on from its last pass (`flow/route_passes.sh`), and a pass that stops on a pin without an access point runs again with that net unrouted (`flow/route_retry.sh`); the router runs on jemalloc (Debian's libjemalloc2) |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's scan, reset and layout checks |
| `make bench LEVEL=fillet_cta` | the testbench's twelve runs on the RTL (`tb/run.sh`) |
| `make model` | the Murphi models of the carve-out messages, the lookup pipeline and the register bridge (outside CI) |
| `make outline` | derives `flow/outline.tcl` from revision A's synthesized area |
| `make power-sources` | writes the bump feed points for the drop analysis (`signoff/power_sources.toml`) from the floorplan |

A stage reruns when the content of its inputs changes. Make `build/` a link to a folder outside the checkout if you want results to survive a new checkout.

The project needs these installed tools: `signoff` (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, and from Debian `jq` and `rumur`. `scripts/setup.sh` installs the Debian packages and checks the rest.

## Project checks

Four scripts cover targets that the sign-off command does not measure or, for the lockstep simulation, where it cannot serve the design. Each prints its figures, exits non-zero on any failure, and has a test case in tests/cases/ that makes it fail.

| command | checks | failing case |
|---|---|---|
| `scripts/scan_shift.sh LEVEL [NETLIST or ODB]` | traces the 16 chains in the final netlist and shifts a pattern through each in Icarus (chain 0 on pclk) | `tests/cases/scan_chain_swapped.tcl`, `tests/cases/scan_enable_tied.tcl` |
| `scripts/four_state.sh LEVEL [NETLIST or ODB]` | releases both resets in Icarus and requires every single-bit output to stay 0 or 1 for 400 clk cycles | `tests/cases/control_reset_removed.tcl` |
| `scripts/lockstep.sh LEVEL [NETLIST or ODB]` | simulates the RTL and the netlist side by side in Icarus on one random stimulus (resets, enable, maps and unmaps, L2 traffic, an out-of-order carve-out, APB) and compares every output but scan_out before each clock edge | `tests/cases/netlist_gate_swapped.tcl` |
| `scripts/check_layout.sh` | SLVT share of at most 32%, utilization at the floorplan and at the end (B at most 55%), identical outline, pins and macros in both revisions | `tests/cases/layout_bad.tcl` |

Utilization counts standard cells and macros over the core, at the floorplan and at the end, the measure that the outline is derived from. Taps, fillers and decaps count in neither, nor in the SLVT share. The simulations read cell models that scripts/cell_models.py writes from the kit's typical Liberty at run time, and take about 5 minutes (scan), 1 minute (four-state) and 10 to 16 minutes (lockstep). The lockstep simulation reads SRAM models that hold their output while idle and start cleared, since both sides read the same macros and the netlist's gates, unlike the RTL's case statements, pass the bench models' idle X on to the ports.

## Documents

- `doc/plan.rst`: the implementation plan, with units, pipeline, sizing, clocking, floorplan and budgets.
- `doc/interface.rst`: the specification of the ports, registers and carve-out.
- `doc/microarchitecture.rst`: the units' micro-architecture.
- `doc/protocol_model.rst`: the protocol models and the rules that they settled.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table and the records of runs that decided something.

## Status

Figures in this file come from the RTL of commit 6c2640e (the frozen RTL of 3ddad78 with the bank copies of the TG operation) and the runs that runs/README.rst lists with their commits: for revision A the route route-a-7 (flow of 1edfbe1, with the soft blockage over the line-tag channel's north mouth), finished without the ECO, its full sign-off run (runs/signoff_a_4.rst, runs/signoff.csv) and the project's checks on it; route-a-6 (flow of c2e878d) is the route before that blockage, and the ECO runs (eco-a-1, eco-a-2) started from it; for revision B the route route-b-5 (flow of 1edfbe1, with the soft blockage over the line-tag channel's north mouth), finished without the ECO, its full sign-off runs (runs/signoff_b_4.rst, runs/signoff_a_4.rst section signoff-b-5, runs/signoff.csv) and the project's checks on it; route-b-4 (flow of 5d6f362) is the route before that blockage. Rows that name route-a-1 or route-b-1 come from the frozen RTL and the earlier flow.

Closed:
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

Open:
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
