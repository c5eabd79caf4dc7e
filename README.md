# Fillet-CTA

Fillet-CTA is the compression-tag allocator of one GPU memory partition. It maps 64 KB compressible pages to 16-line tag groups from a pool of 4,096, answers the L2 slice's lookups and state updates for every 512-byte access, and caches its index and tag lines, which live in a frame-buffer carve-out, in 20 SRAM macros. It is built in ASAP7 for an 800 MHz core clock, in two revisions that share one outline and one pin placement: revision A (level `fillet_cta`) and revision B (level `fillet_cta_quota`), which adds per-context quotas.

**The design is not signed off.** Neither revision has reached SIGNOFF PASS. The open items are listed under Status and, with their figures, in signoff/pending.

![Revision A after route-a-13, RTL of 1c1c6b6 and flow of 042238c, finished without the ECO: cells by kind, drawn by flow/layout_image.py from the final database](runs/fillet_cta_route.png)

## Targets and results

The RTL of this commit is that of commit 1c1c6b6, and it carries every mend that the bench checks: the hang and the order on one line, the ready and valid outputs in reset, the unmap's answer while the L2 holds its responses, the write buffers' room, the fill table's late slots with the L2 port's hold while an install waits for one, and ERR_STRAY's two strays a cycle. The bench figures below come from it.

Each revision's last finished layout is of that RTL and of the flow of commit 042238c, whose tree stage gives each clock gate at most 24 registers and sizes it to ICGx8DC:

- Revision A: grt-a-24, route-a-13 (3 router violations left at one spot), finished without the ECO and run through sign-off in signoff-a-10, whose mutant check had not ended when this commit was made (runs/grt_a_24.rst, runs/signoff_a_10.rst). The ECO's repair on it reached -2.8 ps of setup on its estimate, but its route did not run (eco-a-12, runs/eco_a_12.rst).
- Revision B: grt-b-18, route-b-7 (clean), finished without the ECO and signed off in signoff-b-6 (runs/route_b_7.rst, runs/signoff_b_6.rst).

Revision A's earlier layout of the same RTL with the flow of commit 9d34048, route-a-12, routed clean and was signed off in signoff-a-9 (runs/signoff_a_9.rst): setup -0.084 ns on 171 endpoints, DRC and LVS passed, and up to 93.9 ps of clock slew at TT on 961 pins behind ICGx4 gates of up to 32 registers.

| target | specification | revision A (signoff-a-10) | revision B (signoff-b-6) |
|---|---|---|---|
| core clock | 1.25 ns at SS | -0.103 ns on 214 of 42,011 endpoints, 4.50 ns in all, worst from u_fill.fq_entry[1] into u_lookup.ix_page_busy, on the route without the ECO | -0.134 ns on 317 of 42,850 endpoints, 7.58 ns in all, worst from u_fill.fq_entry[0] into u_lookup.ix_page_busy |
| hold | met at every corner, 10 ps uncertainty | -0.011 ns at SS, -0.002 ns at TT and -0.008 ns at FF on 2 to 14 functional endpoints (from scan_in[15], fb_rd_rsp_data[7] and a line-tag row register), and -0.027 ns at SS, -0.017 ns at TT and -0.013 ns at FF in shift from scan_en, on the route without the ECO | -0.004 ns at SS, -0.003 ns at TT and -0.006 ns at FF on 1 to 2 functional endpoints from the input fb_rd_rsp_data[60], and -0.015 ns at SS in shift from scan_en (5 endpoints) |
| routing | M1 to M7, no overflow, clean | 3 router violations at x 303.8 um, y 117 to 118 um (route-a-13), among them an M2 short between nets _063731_ and net17129, which LVS reports; LVS and the routing check fail on them, and the DRC check passes; over 31 single-track global-route overflow | 0 router violations (route-b-7), over 33 single-track global-route overflow; DRC and LVS pass; the routing check's 6 measured items pass, and it failed only on route-b-5's stale pending row, since removed |
| port budgets | L2 500 ps, frame buffer 560 ps, MMU 680 ps, APB 5 ns | the constraints' checks pass | the constraints' checks pass |
| clock slew and port-register spread | 60 ps at TT, spread 62.5 ps | 64.8 ps at TT on 6 of 19,938 clock pins, at u_lookup.u_index.valid_bits[273]; the port-register spread passes | 68.7 ps at TT on 2 of 20,358 clock pins, at u_lookup.gen_bank[2].tg_op_local[0], and 11 of 2,751 port registers over the spread, worst u_fill.u_write.fb_wr_req_addr[16] at 73.5 ps from the mean |
| electrical | slew and capacitance limits | 203 pins over the slew limit at SS (worst 0.407 ns at _240296_/B2), 17 at TT and 4 at FF, on the route without the ECO | 221 pins over the slew limit at SS (worst 0.468 ns at _247346_/A2), 25 at TT and 23 at FF |
| outline | about 4:1, die at most 69,200 um2, 50% starting utilization, B at most 55% | die 524.88 x 131.76 um (69,158 um2, 3.98:1); 53.0% at the floorplan, over the project check's 49 to 51%, and 57.0% at the end | 53.7% at the floorplan and 57.6% at the end, over the 55% that the project check allows |
| SLVT | at most 32% of cells | 15.1% (23,297 of 154,353 cells) on the final database, by scripts/check_layout.sh | 15.3% (24,213 of 157,772 cells) on the final database, by scripts/check_layout.sh |
| static IR drop | 3% per rail | met (the SRAMs' power is an estimate) | met (the SRAMs' power is an estimate) |
| hit latency | at most 6 cycles | 5 cycles (bench) | 5 cycles |
| hit throughput | 900 operations per 1,000 cycles in any mix of lookups and updates | 938 lookups only, 937 half updates, 917 updates only (bench) | the same |
| map throughput | one map per 16 cycles | 63 per 1,000 cycles | 63 |
| fill rate | one fill per 25 cycles at a 400-cycle round trip | one fill per 25.6 cycles, 39.1 per 1,000 cycles from a 409-cycle entry turn in both line orders (stream run) | the same |
| mutants | 85% caught, 70% in control logic | 48 caught, 1 proved equivalent by sign-off, 2 survivors that reasoning finds equivalent but no proof covers: bit 1 of the read-address OR's running value, which is zero whenever that OR is taken because the read choice is one-hot (a hand-made copy at entry 1 also survives the bench), and the initialization-done flag (signoff-a-9) | 49 caught, 1 proved equivalent, 1 set aside by sign-off's rule, and the same read-address survivor |
| cells | planned 92,000 (A) and 100,000 (B) | 154,353 on the final database | 157,772 on the final database |

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 40 ps setup uncertainty, and hold at the fast corner with 10 ps uncertainty, unless a row says otherwise. runs/README.rst lists every run with its commit, and each record in runs/ gives the reports' lines. What the quota revision costs is in the integration notes, section Cost of the quota revision.

## Building and checking

| command | what it does | threads and time on this machine (15 cores, 47 GB) |
|---|---|---|
| `make test` | what CI runs (`scripts/ci.sh`): sign-off's lock, design, bench, coverage and mutant checks on both levels, revision A through placement with the floorplan checks, the early constraint checks on both levels, and the view check's failing case | about 25 minutes |
| `make signoff` | both levels to GDS (synthesis, floorplan, placement, clock tree, global route with repair on its parasitics, detailed route, the timing ECO, fill and GDS), `signoff run` on each, then the project's scan, reset and layout checks | not yet run end to end; on revision A synthesis to placement took 12 minutes and the tree and global route 1 hour 30 minutes on 8 threads beside revision B on 7 (grt-a-24), the detailed route 1 hour 25 minutes on 14 alone (route-a-12) and 2 hours 20 minutes with another route beside it (route-a-13, route-b-7), the first ECO round's repair 12 minutes and its route about an hour on 14 without a DRT-1231 stop, the second round's repair 12 minutes on 4 and its route 53 minutes on 8 (eco-a-10), fill and GDS 7 minutes, and a sign-off run 45 minutes on 13 threads (signoff-a-9); one level at a time |
| `make handoff` | the hand-off views of both levels into `build/LEVEL/handoff/` (GDS, LEF abstract, netlists with and without supplies, SDC per mode, SPEF and Liberty at SS, TT and FF) and the check that they agree (`scripts/check_views.py`) | `NUM_CORES` threads; about 40 minutes for both levels on two threads beside two sign-off runs (route-a-13 and route-b-7) |
| `make LEVEL=L synth` ... `gds` | one stage at a time: `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco-repair`, `eco-route`, `eco` (its report), `eco2-repair`, `eco2-route`, `eco2`, `final`, `gds` | `NUM_CORES` threads |
| `make bench LEVEL=L` | the testbench's twelve runs on the RTL (`tb/run.sh`) | under a minute after a 5-minute build |
| `make model` | the Murphi models of the carve-out messages, the lookup pipeline and the register bridge | minutes |

A stage reruns when the content of its inputs changes, so `build/` can be a link to a folder that survives a new checkout. A detailed route holds 41 to 48 GB in its first three iterations whatever its thread count, because the router keeps each batch of workers' grids until the batch ends, so `make signoff` routes one level at a time and this machine needs a swap file of a few GB beside it. The detailed route starts only with no global-route overflow, unless `ROUTE_WITH_OVERFLOW` gives the reason to route over it. The timing ECO runs in two rounds, the second by sizes, flavours, clock delays and hold buffers alone on the first round's routed database. `ECO=once` finishes a level from the first round and `ECO=skip` from its route without the ECO.

The project needs these installed tools: `signoff` (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout with its Python module, and from Debian `jq`, `rumur` and `libjemalloc2`. `scripts/setup.sh` installs the Debian packages and checks the rest.

## Project checks

These scripts cover targets that the sign-off command does not measure, or that it cannot serve (the lockstep simulation). Each prints its figures, exits non-zero on any failure, and has a case in tests/cases/ that makes it fail.

| command | checks | failing case |
|---|---|---|
| `scripts/scan_shift.sh LEVEL [NETLIST or ODB]` | traces the 16 chains in the final netlist and shifts a pattern through each in Icarus | `scan_chain_swapped.tcl`, `scan_enable_tied.tcl` |
| `scripts/four_state.sh LEVEL [NETLIST or ODB]` | releases both resets and requires every single-bit output to stay 0 or 1 for 400 clk cycles | `control_reset_removed.tcl` |
| `scripts/lockstep.sh LEVEL [NETLIST or ODB]` | simulates the RTL and the netlist side by side on one random stimulus and compares every output but scan_out | `netlist_gate_swapped.tcl` |
| `scripts/check_layout.sh` | SLVT share, utilization at the floorplan and at the end (B at most 55%), identical outline, pins and macros in both revisions | `layout_bad.tcl` |
| `scripts/check_views.py LEF GDS NETLIST [OTHER_LEF]` | the hand-off abstract, GDS labels and netlist name the same pins at the same places, and both revisions' abstracts agree | `check_views_bad.sh` |

## Status

Closed:
- Specification, plan, protocol models, full-size RTL of both revisions and the twelve bench runs, which pass on both revisions. Sign-off's lock, design, bench, coverage and mutant checks pass on both revisions (`signoff run --only lock,design,bench,coverage,mutants`, SIGNOFF PARTIAL with 5 passed on each).
- Operations waiting on one line are answered, and the waiters of one access stay in order across an unmap and a remap. The review run's hang and order cases fail on the RTL before the mends and pass.
- Every ready and valid output is low from the moment rst_n falls, and at power-up before the first clk edge (resets run).
- An unmap is answered within 64 cycles while the L2 holds l2_rsp_ready low (rates run).
- Hits sustain 917 to 938 operations per 1,000 cycles in every mix (workload run), and the fill table completes one fill per 25.6 cycles at a 400-cycle round trip, because the replays of a fill's waiters run in late slots outside the entry's 409-cycle turn (stream run, which fails on the RTL before the late slots at a 426-cycle turn).
- ERR_STRAY counts both strays of a cycle (review run).
- A miss is answered while eight hot lines are looked up back to back: while an install waits for a late slot, the L2 port takes no new operation (review run, which fails on the late slots without this rule). The design review of the late slots found this case, and its other cases held.
- The scan enable is timed in shift mode with its 250 ps input delay.
- On both revisions' final databases of this RTL, all 16 scan chains shift, every control output is known after reset, and the lockstep simulation matches the RTL with 0 mismatches (runs/signoff_a_10.rst, runs/signoff_b_6.rst).
- Both revisions are laid out on this RTL with the flow of 042238c and run through sign-off (signoff-a-10, whose mutant check had not ended when this commit was made, and signoff-b-6). Revision B's route is clean, and its DRC and LVS pass.
- The clock gates' load: with at most 24 registers a gate and ICGx8DC gates, signoff-a-10 finds 6 clock pins and signoff-b-6 2 over the clock slew limit at TT, where signoff-a-9 found 961 behind ICGx4 gates of up to 32 registers. The worst pin of each is on a tree leaf that a buffer drives (clknet_leaf_21_clk_regs on A, clkleaf_net_403691 on B), not on a gate's net.
- The SLVT share on each revision's final database: 15.1% on revision A and 15.3% on revision B (scripts/check_layout.sh).
- `make handoff` wrote the hand-off views of both revisions from those final databases, and `scripts/check_views.py` passed on both.
- The timing ECO repairs setup with useful skew at the last failing registers and clock gates, repairs hold with 5 ps of margin, keeps most clock nets routed, and wins back functional setup after the shift-mode hold repair (runs/eco_a_7.rst).
- `make signoff` writes each level's figures to runs/signoff.csv (`--record`).

Open (nothing is signed off):
- Revision A, signoff-a-10 (route-a-13 finished without the ECO): No verdict: the run on three threads had not ended its mutant check when this commit was made. Of the checks that ended, 21 passed, DRC among them, LVS and routing failed on the router's 3 violations, and slack, clocks and electrical are open. LVS fails on the one short among the router's 3 violations, which also stand in a routing row; setup misses by 103 ps on 214 endpoints, and hold by 2 to 27 ps on a few scan and input endpoints; 203 pins are over the slew limit at SS; 6 clock pins see up to 64.8 ps of clock slew at TT. These rows stand in signoff/pending.
- Revision B, signoff-b-6 (route-b-7 finished without the ECO): SIGNOFF FAIL, 24 passed; its routing check failed only on route-b-5's stale pending row, now removed, so slack, clocks and electrical remain. Setup misses by 134 ps on 317 endpoints, and hold by 4 to 15 ps on a few input and scan-enable endpoints; 221 pins are over the slew limit at SS; 2 clock pins see 68.7 ps of clock slew at TT, and 11 port registers lie outside the 62.5 ps spread. These rows stand in signoff/pending.
- The ECO has not run to its route with this flow. Its repair on route-a-13 reached -2.8 ps of setup and +5.0 ps of hold on its estimate, and its clock repair found 13 nets over 55 ps at SS where it had found 112 on route-a-12 (eco-a-12). A detailed route holds up to 48 GB in its first iterations, so the ECO's route could not run beside route-b-7. Whether its new rule, which takes the wires off every net with a pin whose access point moved, keeps the route free of DRT-1231 is not known: on eco-a-12 every such pin was already on a net that the neighbour rule unrouted.
- The ECO's figures depend on the session: with both corners loaded, input paths read about 34 ps worse at SS and hold about 11 ps better than with the slow corner alone, because the input delays count from the mean clock arrival (runs/eco_a_10.rst). Sign-off loads one corner at a time.
- Revision A's starting utilization is 53.0% of the core at the floorplan, over the 49 to 51% that the project's layout check allows, and revision B ends at 57.6%, over its 55%: the write buffers' third entries grew the logic after the outline was derived.
- `signoff run --release` has not run.
- The cost of the quota revision is given at the global route only (integration notes).
- CI takes about 30 minutes against an aim of 20.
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
