# Fillet-CTA

Fillet-CTA is the compression-tag allocator of one GPU memory partition. It maps 64 KB compressible pages to 16-line tag groups from a pool of 4,096, answers the L2 slice's lookups and state updates for every 512-byte access, and caches its index and tag lines, which live in a frame-buffer carve-out, in 20 SRAM macros. It is built in ASAP7 for an 800 MHz core clock, in two revisions that share one outline and one pin placement: revision A (level `fillet_cta`) and revision B (level `fillet_cta_quota`), which adds per-context quotas.

![Revision A after detailed routing: cells by kind, the router's violations as black squares](runs/fillet_cta_route.png)

Both revisions have a routed database, GDS and final netlist from the earlier flow (route-a-1, route-b-1), and a full sign-off run of each has judged them: revision A ends SIGNOFF OPEN (22 checks pass, every miss on the pending list), and revision B's run had judged every check but routing, goals and record, with the rtl check failing, when its session's time ran out. Neither is signed off: those routes ran two detailed-routing iterations only on global routes that kept overflow, so routing, DRC, LVS, slack, slew and clock checks miss. A change to the grid's M6 straps and the global-route reserve has since cut the global-route overflow from 1,223 to 121 (A) and from 2,339 to 513 (B). On it revision A's detailed route, now one pass of 24 iterations on jemalloc, brought the router's violations from 70,637 after its 0th iteration to 562 after its 16th and then to 3,018 in a step that rips up more (route-a-5); it was still running when these figures were written and has no final database. The figures below come from the runs that each row names (runs/README.rst), on the RTL of commit 3ddad78 (frozen), except where a row says otherwise. Timing is at the slow corner with 5% OCV and 40 ps setup uncertainty, and at the fast corner with 10 ps hold uncertainty.

| target | specification | measured | from |
|---|---|---|---|
| core clock | 1.25 ns at SS, 0.63 V, 100 C | A after routing -0.454 ns (2,011 endpoints fail, TNS -253 ns), B -0.499 ns (3,816 endpoints, TNS -600 ns); A after placement -0.065 ns, after the tree -0.116 ns, on its global route -0.381 ns (grt-a-5) and -0.349 ns (grt-a-7) | sign-off of route-a-1 and route-b-1; place-a-10, cts-a-4, grt-a-5, grt-a-7 |
| hold | met at FF with 10 ps uncertainty | A after routing -0.169 ns at FF (3,701 endpoints), B -0.045 ns at FF (353) and -0.066 ns at SS; met after the tree in both revisions with 4,992 (A) and 5,196 (B) hold buffers | sign-off of route-a-1 and route-b-1; cts-a-4, cts-b-4 |
| routing | M1 to M7, no overflow, clean | A: 1,223 global-route overflow, 23,446 detailed-routing violations after two iterations, 22,487 in sign-off's routing check, 1,326 shorts in LVS; B: 2,339 overflow, 25,213 violations, 1,312 shorts; with the M6 straps every 10.8 um: A 121 overflow and 562 router violations after 17 of 24 iterations, 3,018 after the 18th (route unfinished), B 513 overflow and 74,805 violations after the 0th iteration | grt-a-5, route-a-1, grt-b-5, route-b-1, grt-a-9, route-a-5, grt-b-7, route-b-2 |
| APB and scan shift clocks | 10 ns | constrained; the clock-domain crossings of the register bridge pass sign-off's crossing check | sign-off of route-a-1 |
| port budgets | L2 500 ps, frame buffer 560 ps, MMU 680 ps, APB 5 ns | constrained; after routing A misses output setup by 0.095 ns and B by 0.052 ns on frame-buffer write data; the shift constraints now hold both resets released, which removes the shift-mode reset paths (presetn to apb_pready missed by 4.06 ns), not yet judged by a full run | sign-off of route-a-1 and route-b-1; early runs at a36ef30 |
| outline | about 4:1, 50% starting utilization (B at most 55%) | 522.72 x 129.60 um core (67,745 um2), die 524.88 x 131.76 um; A starts at 50.3% and ends at 53.5%; B starts at 51.1% and ends at 54.3% | scripts/check_layout.sh on route-a-1 and route-b-1 |
| pin sides | L2 north, frame buffer south, MMU, APB and test west | held by the floorplan check; outline, 736 pin shapes and 20 macros identical in A and B | scripts/check_layout.sh on route-a-1 and route-b-1 |
| static IR drop | 3% per rail | A 1.61% on VDD (11.3 mV) and 10.3 mV on VSS, fed at the bump points; B passes | sign-off of route-a-1 and route-b-1 |
| SLVT share | at most 32% of cells | A 18.4%, B 15.7%, routed | scripts/check_layout.sh |
| hit latency | at most 6 cycles | 5 cycles | bench, test=latency |
| hit throughput | at least 900 operations per 1,000 cycles | 900 | bench, test=workload |
| map throughput | at least 62 maps per 1,000 cycles | 63 | bench, test=workload |
| mutants | 85% caught, 70% in control logic | passes on both revisions; with the bench of b759370 each draw leaves two survivors, both equivalent | sign-off of route-a-1 and route-b-1; sign-off's mutant check alone at b759370 |
| cells | planned 92,000 (A) and 100,000 (B) | A 125,005, B 129,363 after synthesis; A 139,474 and B 143,633 routed, without taps, fillers and decaps | synthesis of 3ddad78; scripts/check_layout.sh |

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs (`scripts/ci.sh`): sign-off's lock, design, bench, coverage and mutant checks on both levels, the flow of revision A through placement with the floorplan checks, and the early constraint checks on both levels |
| `make LEVEL=fillet_cta synth` | ORFS synthesis at the slow corner |
| `make LEVEL=fillet_cta place` | floorplan, macros, pins, power grid, scan insertion and placement, one database per stage under `build/LEVEL/` |
| `make LEVEL=fillet_cta cts`, `grt`, `route`, `eco`, `final`, `gds` | clock tree, repair and global routing, detailed routing, the timing ECO on the routed database, fill with the final database, DEF and netlist, and the GDS |
| `make LEVEL=fillet_cta ROUTE_ITERATIONS=2 ECO=skip gds` | the same with two detailed-routing iterations and without the ECO, as route-a-1 was built (`ROUTE_WITH_OVERFLOW` must give the reason to route over global-route overflow) |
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

Figures in this file come from the RTL of commit 3ddad78 (frozen) unless they name the bank copies of the TG operation, the runs that runs/README.rst lists with their commits (the latest, grt-a-9, grt-b-7, route-a-5 and route-b-2, with the flow of 2d0e189), and the full sign-off runs of both revisions on the routed layouts route-a-1 and route-b-1 (runs/signoff_a_2.rst, runs/signoff_b_1.rst, runs/signoff.csv). The bench and mutant figures come from commit b759370, the lockstep figures from ad7b6a3.

Closed:
- The specification of the ports, registers and carve-out, and the plan with its sizing, floorplan and clocking.
- Murphi models of the carve-out messages, the lookup pipeline and the register bridge (`make model`, all three pass).
- Full-size RTL of both revisions with FILL_ENTRIES = 16, and the twelve bench runs, which pass on both revisions. Random seeds 1 to 60 of the random run also pass on both revisions as a probe.
- Sign-off's function checks pass on both revisions: design, bench, coverage (A 98.9% of lines and 98.7% of branches, B 98.9% and 98.7%) and mutants. The review and zero runs now catch four of the six survivors of the earlier draws, among them both control survivors (a fill entry's drain counter and the index's dirty-bit clear decode). Sign-off's mutant check at b759370 leaves the same two survivors in both revisions' draws, both equivalent by reading the RTL: a stuck bit of fill entry 15's address OR, whose input is 0 whenever entry 15 is the one selected entry, and the initialization-done flag, which is only read while init_busy is 1.
- RTL freeze is declared at commit 3ddad78 (FILL_ENTRIES = 16): synthesis gives 125,005 cells for revision A and 129,363 for revision B, and the 50% starting utilization gives a core of 522.72 x 129.60 um (67,745 um2) and a die of 524.88 x 131.76 um (69,158 um2) for both revisions (doc/plan.rst, Floorplan). An RTL change from here on needs a reason from a report, a review finding or a failing test. One has followed, for grt-a-9's worst setup path: each bank now reads the TG operation's quad, states and mask from a register copy of its own (runs/grt_a_10.rst), which gives 125,537 cells for A and 129,086 for B. The CI's checks pass with it on a clean checkout (bench, coverage and mutants on both revisions, with the same two equivalent survivors in each draw), and the lockstep simulation passes on both revisions' synthesized netlists (A: 265,610 known output samples, B: 293,495, 0 mismatches); no layout has been routed from it yet.
- Both revisions have a routed database, GDS and final netlist (route-a-1, route-b-1, each with two detailed-routing iterations and without the ECO).
- Revision A's full sign-off run ends SIGNOFF OPEN: 22 checks pass (among them placement, macros, grid, equiv, rtl, gatesim, structure, crossings, corners, parasitics, power, IR drop, sdc, constrained, exceptions, mutants and goals), and routing, drc, lvs, slack, clocks and electrical are open with their figures in signoff/pending (runs/signoff_a_2.rst). Its figures are in runs/signoff.csv.
- Revision B's full sign-off run (runs/signoff_b_1.rst): lock, design, size, structure, grid, equiv, crossings, bench, placement, coverage, gatesim, power, IR drop, macros, parasitics, corners, sdc, constrained, exceptions and mutants pass; lvs, electrical, slack, clocks and drc are open with their figures; the rtl check failed on route-b-1's netlist, a fault of the check that signoff 1.6d no longer shows (below). Its routing check, goals and record had not ended when the run was stopped, so the run has no verdict line.
- Revision B's rtl check passes with signoff 1.6d on the RTL with the bank copies, run alone on grt-b-8's database (294 outputs, 18,857 registers and 1,764 macro inputs proved equal, runs/rtl_b_1.rst). Earlier versions of the check left registers that synthesis merged without a partner on revision B and reported differences, and the item stood in signoff/pending as a fault of the check; it is off the list now. The check has not yet run on a final database of revision B.
- The project's scan shift simulation passes through all 16 chains of both final netlists, the four-state reset simulation finds no unknown control output in either, and the layout check passes on both final layouts (A 53.5%, B 54.3%, SLVT 18.4% and 15.7%, outline, pins and macros identical).
- The lockstep simulation of the RTL and the netlist passes on both revisions' synthesized netlists and on the final netlists of route-a-1 and route-b-1 (revision B: 13,969 clk cycles, 293,495 known output samples, 0 mismatches), and fails on the gate swap of its test case.
- The shift constraints hold rst_n and presetn released, as the tester does while it shifts, so the reset ports are no longer timed as data through the test-mode reset bypass (setup misses of 0.69 to 0.71 ns into synchronous resets and 4.06 ns from presetn to apb_pready in the earlier runs). The early sign-off runs pass with them; no full run has judged them yet.
- Placement repairs at both corners, as the later stages do; hold is repaired with the kit's hold buffers, which cut the hold buffers from 12,076 to 4,992 (A) after the tree (runs/cts_a_4.rst).
- The routing stage runs the router on jemalloc, which hands back each batch of workers' memory when the batch ends (peak 47.8 GB on fourteen threads against 47.5 GB on eight and 72 GB with swap under glibc), and in passes that each save their database and can go on from it; a pass that stops on a pin without an access point (DRT-1231) runs again with that pin's net unrouted (flow/route_retry.sh). A route goes in one pass of 24 iterations, since a continuation pass restarts the router's schedule with three weak iterations (runs/route_a_3.rst, runs/route_a_4.rst, runs/route_a_5.rst).
- The ECO stage repairs on glibc's allocator (its extraction stopped with signal 11 under jemalloc), then routes the changed nets under the same retry and reports the slack; its incremental global route keeps the stage's reserves and five congestion iterations. Its repair ran as a probe on route-a-4's database (setup -460 to -135 ps on estimated parasitics); the whole stage has not run.
- The cause of the global-route overflow is found and a fix is in the flow: over the 84 um band only M6 runs horizontally, and the banks' long-way buses (the fill data broadcast to all eight banks, the eviction's line gather, the write-buffer entries) filled it over data banks 1 and 2. With the grid's M6 straps every 10.8 um instead of 5.4 um and 10% global-route reserve on M4 to M7 instead of 15%, revision A's overflow fell from 1,223 to 121 (grt-a-7, repeated exactly as grt-a-8) and revision B's from 2,339 to 513 (grt-b-6) (runs/congestion_a_1.rst, runs/grt_b_6.rst).

Open:
- Nothing is signed off. signoff/pending lists each check that fails, with its figure.
- The routed layouts with final databases come from the flow before the M6 change: both were routed over global-route overflow (1,223 and 2,339) with two detailed-routing iterations only, and left 23,446 and 25,213 violations; LVS finds 1,326 and 1,312 shorts, VDD to VSS among them (runs/route_a_1.rst, runs/route_b_1.rst). Revision A's route from the M6 change (route-a-5) left 686 violations after 14 of its 24 iterations, spread over M2 to M4, 562 after 17 and 3,018 after 18, and its later iterations run on about one core for 12 to 15 minutes each, so the whole route takes about five hours on this machine. Revision B's route (route-b-2) left 74,805 violations after its 0th iteration and was stopped, since a second route beside route-a-5 slowed it (runs/route_a_5.rst). Neither has run its ECO, final database, GDS or sign-off.
- Revision B with the M6 change keeps 513 global-route overflow, three quarters of it in the central bay's upper strip over the waiting pool and fill table, and is not detail-routed (runs/grt_b_6.rst). On this machine's 47 GB the detailed router of one revision (42 to 48 GB) leaves no room for a second route or a sign-off run beside it.
- Timing after routing: setup -0.454 ns (A) and -0.499 ns (B) at SS, hold -0.169 ns (A) and -0.045 ns (B) at FF, and about 7,600 to 7,800 slew misses in each. The stages' repairs run on placement parasitics, because repair on the global route's parasitics reran FastRoute's congestion passes for every buffer; the routes then detour, and the HB4xp67 hold buffers that sit on setup paths take up to 165 ps each at the slow corner (runs/grt_a_4.rst, runs/cts_a_4.rst). On grt-a-8's parasitics the worst setup path runs through BUFx2 stages of a broadcast net that drive 48 to 60 fF at up to 340 ps of slew.
- The timing ECO stage (`make eco`) now repairs slew and capacitance ahead of setup and hold, but has not run; both layouts were finished without it (ECO=skip).
- The SRAMs are clocked about 50 ps after the registers on average, which adds to their 50 ps of input hold; hanging them one level higher was tried and not kept (runs/cts_a_4.rst).
- The review run's check that lookups of one page share one index read tests a property that the specification's Performance section now states. It was added to catch the drain-counter mutant, whose only effect at the ports is a second index read.
- Synthesis gives 125,005 cells for revision A and 129,363 for B against the specification's planned 92,000 and 100,000, inside the size bar.
- The hit throughput of 900 operations per 1,000 cycles meets its goal with no margin, because the workload offers exactly 0.9 a cycle.
- CI takes 35 to 45 minutes against an aim of 20 (35 on a clean checkout of e9a1336 beside a route), most of it the function checks and the placement of revision A.
- Time: from a clean checkout on this machine, synthesis to global route takes about 30 minutes for both revisions side by side, and one revision's detailed route about five hours, most of it in the router's later iterations, which run on about one core (route-a-5). A clean rebuild of one revision to a routed database, ECO and sign-off therefore fills most of an eight-hour working window, and both revisions do not fit in one; the routing stage's saved passes and content-keyed stamps carry a route over when the build folder survives.
- Setup after routing is far from met: on route-a-4's extracted parasitics the worst path is -460 ps, through the broadcast of u_lookup.tg_op and la_valid to every bank's entries over four levels of BUFx2 that synthesis built with a fanout of ten, and the ECO's repair could not buffer those drivers (RSZ-0075). A probe with a register copy of those 28 operation bits in each of the eight banks (grt-a-10, now in the RTL) took setup on the global route from -349 to -161 ps, TNS from -93.7 to -8.0 ns and the overflow from 121 to 32; the next broadcast of the kind, the fill queue's page into the index's early registers, then binds (runs/grt_a_10.rst). The change is in the RTL: on it the global route gives A -161 ps with 32 overflow (grt-a-11) and B -239 ps, TNS -16.6 ns and 351 overflow against -330 ps, -121.0 ns and 513 (grt-b-8); neither has been detail-routed.
