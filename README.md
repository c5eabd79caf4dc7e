# Fillet-CTA

Fillet-CTA is the compression-tag allocator of one GPU memory partition. It maps 64 KB compressible pages to 16-line tag groups from a pool of 4,096, answers the L2 slice's lookups and state updates for every 512-byte access, and caches its index and tag lines, which live in a frame-buffer carve-out, in 20 SRAM macros. It is built in ASAP7 for an 800 MHz core clock, in two revisions that share one outline and one pin placement: revision A (level `fillet_cta`) and revision B (level `fillet_cta_quota`), which adds per-context quotas.

**The design is not signed off.** Neither revision reaches SIGNOFF PASS. The open items are listed under Status and, with their figures, in signoff/pending.

![Revision A, route-a-14 (RTL of 1c1c6b6, flow of 495a4d8), finished without the timing ECO: cells by kind, drawn by flow/layout_image.py from the final database](runs/fillet_cta_route.png)

## Targets and results

The RTL carries every mend that the bench checks: the hang and the order on one line, the ready and valid outputs in reset, the unmap's answer while the L2 holds its responses, the write buffers' room, the fill table's late slots with the L2 port's hold while an install waits for one, and ERR_STRAY's two strays a cycle. The bench figures below come from it.

Revision A's layout figures come from a build of commit 495a4d8 in an empty build folder with the steps of `make signoff` (runs/clean_build_1.rst): grt-a-25, route-a-14 (3 router violations at one spot), finished without the timing ECO, and signoff-a-11.

Revision B's come from the same build folder, carried on with commit fe4167f checked out, whose RTL and flow are those of 495a4d8 (runs/clean_build_2.rst): grt-b-19, route-b-9 (clean), finished without the timing ECO, and signoff-b-7.

| target | specification | revision A (signoff-a-11) | revision B (signoff-b-7) |
|---|---|---|---|
| core clock | 1.25 ns at SS | -0.103 ns on 214 of 42,011 endpoints, 4.50 ns in all, worst from u_fill.fq_entry[1] into u_lookup.ix_page_busy | -0.134 ns on 317 of 42,850 endpoints, 7.58 ns in all, worst from u_fill.fq_entry[0] into u_lookup.ix_page_busy |
| hold | met at every corner, 10 ps uncertainty | -0.011 ns at SS, -0.002 ns at TT and -0.008 ns at FF on 2 to 14 functional endpoints (from scan_in[15], fb_rd_rsp_data[7] and a line-tag row register), and -0.027 ns at SS, -0.017 ns at TT and -0.013 ns at FF in shift from scan_en | -0.004 ns at SS, -0.003 ns at TT and -0.006 ns at FF on 1 to 2 functional endpoints from the input fb_rd_rsp_data[60], and -0.015 ns at SS in shift from scan_en (5 endpoints) |
| routing | M1 to M7, no overflow, clean | 3 router violations at x 303.8 um, y 117 to 118 um, among them an M2 short between nets _063731_ and net17129, which LVS reports; LVS and the routing check fail on them, and the DRC check passes; the global route keeps 31 overflow, one track in each of 31 gcells | 0 router violations; DRC, LVS and the routing check pass; the global route keeps 33 overflow, one track in each of 33 gcells |
| port budgets | L2 500 ps, frame buffer 560 ps, MMU 680 ps, APB 5 ns | the constraints' checks pass | the constraints' checks pass |
| clock slew and port-register spread | 60 ps at TT, spread 62.5 ps | 64.8 ps at TT on 6 of 19,938 clock pins, at u_lookup.u_index.valid_bits[273]; the port-register spread passes | 68.7 ps at TT on 2 of 20,358 clock pins, at u_lookup.gen_bank[2].tg_op_local[0], and 11 of 2,751 port registers over the spread, worst u_fill.u_write.fb_wr_req_addr[16] at 73.5 ps from the mean |
| electrical | slew and capacitance limits | 203 pins over the slew limit at SS (worst 0.407 ns at _240296_/B2), 17 at TT and 4 at FF | 221 pins over the slew limit at SS (worst 0.468 ns at _247346_/A2), 25 at TT and 23 at FF |
| outline | about 4:1, die at most 69,200 um2, 50% starting utilization, B at most 55% | die 524.88 x 131.76 um (69,158 um2, 3.98:1); 53.0% at the floorplan, over the project check's 49 to 51%, and 57.0% at the end (route-a-14, scripts/check_layout.sh) | 53.7% at the floorplan and 57.6% at the end, over the 55% that the project check allows (route-b-9) |
| SLVT | at most 32% of cells | 15.1% (23,297 of 154,353 cells) on route-a-14's final database, by scripts/check_layout.sh | 15.3% (24,213 of 157,772 cells) on route-b-9's final database, by scripts/check_layout.sh |
| static IR drop | 3% per rail | met (the SRAMs' power is an estimate) | met (the SRAMs' power is an estimate) |
| hit latency | at most 6 cycles | 5 cycles (bench) | 5 cycles |
| hit throughput | 900 operations per 1,000 cycles in any mix of lookups and updates | 938 lookups only, 937 half updates, 917 updates only (bench) | the same |
| map throughput | one map per 16 cycles | 63 per 1,000 cycles | 63 |
| fill rate | one fill per 25 cycles at a 400-cycle round trip | one fill per 25.6 cycles, 39.1 per 1,000 cycles from a 409-cycle entry turn in both line orders (stream run) | the same |
| mutants | 85% caught, 70% in control logic | 48 caught, 1 proved equivalent by sign-off, 2 survivors that reasoning finds equivalent but no proof covers: bit 1 of the read-address OR's running value, which is zero whenever that OR is taken because the read choice is one-hot (a hand-made copy at entry 1 also survives the bench), and the initialization-done flag | 49 caught, 1 proved equivalent, 1 set aside by sign-off's rule, and the same read-address survivor |
| cells | planned 92,000 (A) and 100,000 (B) | 154,353 on the final database | 157,772 on the final database |

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 40 ps setup uncertainty, and hold at the fast corner with 10 ps uncertainty, unless a row says otherwise. runs/README.rst lists every run with its commit, and each record in runs/ gives the reports' lines. What the quota revision costs is in the integration notes, section Cost of the quota revision.

## Building and checking

| command | what it does | threads and time on this machine (15 cores, 47 GB) |
|---|---|---|
| `make test` | what CI runs (`scripts/ci.sh`): sign-off's lock, design, bench, coverage and mutant checks on both levels, revision A through placement with the floorplan checks, the early constraint checks on both levels, and the failing cases of the view check and of the detailed route's entry condition | about 48 minutes (2,863 s in CI on commit 67406f1) |
| `make signoff` | for each level in turn, `make LEVEL=L signoff-level`, then `scripts/check_layout.sh` on both layouts; a level that fails does not stop the other, and the exit status is non-zero when a build, a project check or a sign-off run fails (SIGNOFF FAIL or ERROR; SIGNOFF OPEN exits 0) | 1 hour 40 minutes on 12 threads for both levels' sign-off and the layout check, once the levels are built (runs/clean_build_2.rst); from an empty folder, its steps (runs/clean_build_1.rst, runs/clean_build_2.rst): synthesis 4 minutes, floorplan under one, placement 6, tree 7 and global route about 1 hour a level on 7 or 8 threads side by side; detailed route 1 hour 37 minutes on 12 threads alone (revision B) and 2 hours 16 minutes on 14 (revision A, beside revision B's route for its last hour); fill and GDS 4 to 6 minutes; sign-off 52 minutes on 12 threads alone (revision B) and 1 hour 43 minutes on 6 (revision A) |
| `make LEVEL=L signoff-level` | one level to GDS (synthesis, floorplan, placement, clock tree, global route with repair on its parasitics, detailed route, fill and GDS), then `signoff run --record` on `SIGNOFF_JOBS` threads (default `NUM_CORES`) and beside it the scan shift, four-state and lockstep checks, each into `build/LEVEL/CHECK.log` | stages on `NUM_CORES` threads |
| `make handoff` | the hand-off views of both levels into `build/LEVEL/handoff/` (GDS, LEF abstract, netlists with and without supplies, SDC per mode, SPEF and Liberty at SS, TT and FF) and the check that they agree (`scripts/check_views.py`) | `NUM_CORES` threads; about 40 minutes for both levels on two threads |
| `make LEVEL=L synth` ... `gds` | one stage at a time: `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco-repair`, `eco-route`, `eco` (its report), `eco2-repair`, `eco2-route`, `eco2`, `final`, `gds` | `NUM_CORES` threads |
| `make bench LEVEL=L` | the testbench's twelve runs on the RTL (`tb/run.sh`) | under a minute after a 5-minute build |
| `make model` | the Murphi models of the carve-out messages, the lookup pipeline and the register bridge | minutes |

A stage reruns when the content of its inputs changes, so `build/` can be a link to a folder that survives a new checkout. A detailed route holds 41 to 48 GB in its first three iterations whatever its thread count, because the router keeps each batch of workers' grids until the batch ends. Every detailed route, the timing ECO's too, therefore takes one lock (`build/detailed_route.lock`), so that two levels can build side by side with one route in memory at a time, and this machine needs a swap file of a few GB beside it. The detailed route starts from a global route with no overflow, or with one track of overflow in each of at most 40 gcells (`ROUTE_SINGLE_TRACK_GCELLS`, flow/route_gate.tcl), which the global route's capacity reserve of 25% on M2 and M3 and 10% above leaves room for; any other overflow stops it unless `ROUTE_WITH_OVERFLOW` gives a reason. `ECO=skip`, the default, finishes a level from its detailed route. The timing ECO runs with `ECO=once` (its first round) or `ECO=run` (both rounds, the second by sizes, flavours, clock delays and hold buffers alone on the first round's routed database); its route has not run to its end with this flow, so the build and its figures leave it out.

The project needs these installed tools: `signoff` (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout with its Python module, and from Debian `jq`, `rumur`, `libjemalloc2`, `tcl` (tclsh) and util-linux's `flock`. `scripts/setup.sh` installs the Debian packages and checks the rest.

## Project checks

These scripts cover targets that the sign-off command does not measure, or that it cannot serve (the lockstep simulation). Each prints its figures, exits non-zero on any failure, and has a case in tests/cases/ that makes it fail.

| command | checks | failing case |
|---|---|---|
| `scripts/scan_shift.sh LEVEL [NETLIST or ODB]` | traces the 16 chains in the final netlist and shifts a pattern through each in Icarus | `scan_chain_swapped.tcl`, `scan_enable_tied.tcl` |
| `scripts/four_state.sh LEVEL [NETLIST or ODB]` | releases both resets and requires every single-bit output to stay 0 or 1 for 400 clk cycles | `control_reset_removed.tcl` |
| `scripts/lockstep.sh LEVEL [NETLIST or ODB]` | simulates the RTL and the netlist side by side on one random stimulus and compares every output but scan_out | `netlist_gate_swapped.tcl` |
| `scripts/check_layout.sh` | SLVT share, utilization at the floorplan and at the end (B at most 55%), identical outline, pins and macros in both revisions | `layout_bad.tcl` |
| `scripts/check_views.py LEF GDS NETLIST [OTHER_LEF]` | the hand-off abstract, GDS labels and netlist name the same pins at the same places, and both revisions' abstracts agree | `check_views_bad.sh` |

The detailed route's entry condition (flow/route_gate.tcl) is held to seven overflow counts by `tests/cases/route_gate_bad.sh`, which CI runs: no overflow and 31 single tracks pass, 45 overflow in 30 gcells and 41 single tracks fail, the first passes once a reason is given, and an unreadable or missing count fails.

## Status

Closed:
- Specification, plan, protocol models, full-size RTL of both revisions and the twelve bench runs, which pass on both revisions. Sign-off's lock, design, bench, coverage and mutant checks pass on both revisions in CI (`signoff run --only lock,design,bench,coverage,mutants`).
- Operations waiting on one line are answered, and the waiters of one access stay in order across an unmap and a remap. The review run's hang and order cases fail on the RTL before the mends and pass.
- Every ready and valid output is low from the moment rst_n falls, and at power-up before the first clk edge (resets run).
- An unmap is answered within 64 cycles while the L2 holds l2_rsp_ready low (rates run).
- Hits sustain 917 to 938 operations per 1,000 cycles in every mix (workload run), and the fill table completes one fill per 25.6 cycles at a 400-cycle round trip, because the replays of a fill's waiters run in late slots outside the entry's 409-cycle turn (stream run, which fails on the RTL before the late slots at a 426-cycle turn).
- ERR_STRAY counts both strays of a cycle (review run).
- A miss is answered while eight hot lines are looked up back to back: while an install waits for a late slot, the L2 port takes no new operation (review run, which fails on the late slots without this rule). The design review of the late slots found this case, and its other cases held.
- The scan enable is timed in shift mode with its 250 ps input delay.
- Both revisions build from an empty build folder to GDS and run through sign-off with the steps of `make signoff` (runs/clean_build_1.rst, runs/clean_build_2.rst); both end SIGNOFF OPEN. Revision B's route-b-9 is clean, and its DRC, LVS and routing checks pass (signoff-b-7).
- On both revisions' final databases, all 16 scan chains shift, every control output is known after reset, and the lockstep simulation matches the RTL with 0 mismatches (runs/clean_build_1.rst for revision A, runs/clean_build_2.rst for revision B).
- The clock gates clock at most 24 registers each and are ICGx8DC where they drive their registers directly. 6 clock pins on revision A and 2 on revision B are over the clock slew limit at TT, each on a tree leaf that a buffer drives (clknet_leaf_21_clk_regs on A, clkleaf_net_403691 on B), not on a gate's net.
- The SLVT share on the final databases of route-a-14 and route-b-9: 15.1% on revision A and 15.3% on revision B (scripts/check_layout.sh).
- `make signoff` writes each level's figures to runs/signoff.csv (`--record`).

Open (nothing is signed off):
- Revision A, signoff-a-11 (route-a-14): SIGNOFF OPEN with 23 passed, and open: routing, lvs, slack, clocks and electrical. LVS fails on the M2 short among route-a-14's 3 router violations, which also fail the routing check; setup misses by 103 ps on 214 endpoints, and hold by 2 to 27 ps on a few scan and input endpoints; 203 pins are over the slew limit at SS; 6 clock pins see up to 64.8 ps of clock slew at TT. These rows stand in signoff/pending.
- Revision B, signoff-b-7 (route-b-9): SIGNOFF OPEN with 25 passed, and open: slack, clocks and electrical. Setup misses by 134 ps on 317 endpoints, and hold by 4 to 15 ps on a few input and scan-enable endpoints; 221 pins are over the slew limit at SS; 2 clock pins see 68.7 ps of clock slew at TT, and 11 port registers lie outside the 62.5 ps spread. These rows stand in signoff/pending.
- The timing ECO is not in the build. Its first round's repair on route-a-13, whose router violation counts and layout picture equal route-a-14's, reached -2.8 ps of setup and +5.0 ps of hold on its estimate, and its clock repair found 13 nets over 55 ps at SS (eco-a-12, runs/eco_a_12.rst), but its route has not run to its end with this flow, so it is not known to finish without a DRT-1231 stop.
- The ECO's figures depend on the session: with both corners loaded, input paths read about 34 ps worse at SS and hold about 11 ps better than with the slow corner alone, because the input delays count from the mean clock arrival (runs/eco_a_10.rst). Sign-off loads one corner at a time.
- The global route is not free of overflow: it keeps one track of overflow in each of 31 gcells on revision A and 33 on revision B, and the detailed route starts over them under its entry condition.
- Revision A's starting utilization is 53.0% of the core at the floorplan, over the 49 to 51% that the project's layout check allows, and revision B ends at 57.6%, over its 55%: the write buffers' third entries grew the logic after the outline was derived.
- `make signoff` exits 2 on this build (runs/clean_build_2.rst): both sign-off runs end SIGNOFF OPEN, which exits 0, and the project checks beside them pass, but scripts/check_layout.sh fails on the two utilization checks above.
- `signoff run --release` has not run.
- `make handoff` has not run on these layouts.
- The cost of the quota revision is given at the global route only (integration notes).
- CI takes about 48 minutes against an aim of 20.
- The locked `cells` limits of 92,000 and 100,000 are about twice the requirements' planned 46,000 and 50,000 cells; the size check passes, so no pending row can carry it.

The history of the project's runs before grt-a-15 is in runs/history.rst.

## Documents

- `doc/plan.rst`: the implementation plan (units, pipeline, sizing, clocking, floorplan, budgets).
- `doc/interface.rst`: the specification of the ports, registers and carve-out.
- `doc/microarchitecture.rst`: the units' micro-architecture.
- `doc/protocol_model.rst`: the protocol models and the rules that they settled.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for chip integration and the cost of the quota revision.
- `runs/`: the run table, the records of runs that decided something, and the history of the project's runs.
