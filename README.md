# Fillet-CTA

Fillet-CTA is the compression-tag allocator of one GPU memory partition. It maps 64 KB compressible pages to 16-line tag groups from a pool of 4,096, answers the L2 slice's lookups and state updates for every 512-byte access, and caches its index and tag lines, which live in a frame-buffer carve-out, in 20 SRAM macros. It is built in ASAP7 for an 800 MHz core clock, in two revisions that share one outline and one pin placement: revision A (level `fillet_cta`) and revision B (level `fillet_cta_quota`), which adds per-context quotas.

**The design is not signed off.** Neither revision has reached SIGNOFF PASS. The open items are listed below and, with their figures, in signoff/pending.

![Revision A after route-a-10, before its ECO: cells by kind, drawn by flow/layout_image.py from the routed database](runs/fillet_cta_route.png)

## Targets and results

This commit's RTL mends the lookup ordering, a hang on one line, the outputs in reset, the unmap response under stalled L2 responses, hit throughput with updates, the fill rate and the stray count. Both revisions have reached the global route with it (grt-a-20, grt-b-14, RTL 7c78a07, before the last two RTL commits described under Status) and revision A's detailed route is clean (route-a-10, runs/route_a_10.rst). The sign-off figures in the last two columns come from the RTL before those mends (e5cd28d and 6c2640e), so they no longer describe this design. They show where the flow stood.

| target | specification | A, this RTL (grt-a-20) | B, this RTL (grt-b-14) | A, signoff-a-6 (earlier RTL) | B, signoff-b-5 (earlier RTL) |
|---|---|---|---|---|---|
| core clock | 1.25 ns at SS | -0.173 ns on route-a-10's extraction; -0.140 ns at the global route, capacitance x1.2 (TNS -21.1 ns) | -0.145 ns (TNS -43.3 ns) | -0.077 ns, 107 endpoints | -0.299 ns |
| hold | met at FF, 10 ps uncertainty | -0.011 ns functional, -0.014 ns shift (route-a-10) | met (+0.002 ns) | -0.056 ns on 1,743 endpoints, lost in the ECO's route | -0.036 ns |
| routing | M1 to M7, no overflow, clean | 0 router violations after 17 iterations (route-a-10), routed over 4 global-route overflow | 43 global-route overflow | clean | 87 overflow, one M3 spacing marker |
| port budgets | L2 500 ps, frame buffer 560 ps, MMU 680 ps, APB 5 ns | not yet read on this RTL; met at placement | not yet read | met | -0.089 ns output setup |
| clock slew and port-register spread | 60 ps at TT, spread 62.5 ps | register arrivals 523.0 to 682.4 ps at SS at the global route | 538.5 to 663.0 ps | slew met; spread 84.3 ps at SS | slew 134 ps |
| electrical | slew and capacitance limits | not yet read | not yet read | met | 4,473 pins |
| outline | about 4:1, die at most 69,200 um2, 50% starting utilization, B at most 55% | die 524.88 x 131.76 um (69,158 um2, 3.98:1); 54% at placement, 58% at the global route | 55% at placement, 58% at the global route | 54.6% at the global route | 54.3% at the end |
| SLVT | at most 32% of cells | 16.1% at the global route (25,157 of 156,641 cells) | 16.8% (26,646 of 158,938) | not measured on the final database | not measured |
| static IR drop | 3% per rail | not yet read | not yet read | 1.36% VDD, 1.07% VSS (signoff-a-4) | 1.37%, 1.24% |
| hit latency | at most 6 cycles | 5 cycles (bench on this RTL) | 5 cycles | | |
| hit throughput | 900 operations per 1,000 cycles in any mix of lookups and updates | 938 lookups only, 937 half updates, 917 updates only (bench on this RTL) | the same | | |
| map throughput | one map per 16 cycles | 63 per 1,000 cycles | 63 | | |
| fill rate | one fill per 25 cycles at a 400-cycle round trip | 40 fills per 1,000 cycles (bench) | 40 | | |
| mutants | 85% caught, 70% in control logic | 48 of 50 caught; the two survivors are equivalent (fill entry 15's address OR, the initialization-done flag) | 48 of 50, the same two | | |
| cells | planned 92,000 (A) and 100,000 (B) | 141,578 after placement | 145,042 after placement | | |

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 40 ps setup uncertainty, and hold at the fast corner with 10 ps uncertainty. runs/README.rst lists every run with its commit, and each record in runs/ gives the reports' lines.

## Building and checking

| command | what it does | threads and time on this machine (15 cores, 47 GB) |
|---|---|---|
| `make test` | what CI runs (`scripts/ci.sh`): sign-off's lock, design, bench, coverage and mutant checks on both levels, revision A through placement with the floorplan checks, the early constraint checks on both levels, and the view check's failing case | about 25 minutes |
| `make signoff` | both levels to GDS (synthesis, floorplan, placement, clock tree, global route with repair on its parasitics, detailed route, the timing ECO, fill and GDS), `signoff run` on each, then the project's scan, reset and layout checks | not yet run end to end; on revision A synthesis to global route took about 1.5 hours on 6 to 8 threads, the detailed route 1 hour 20 minutes on 14 (route-a-8), and a sign-off run about 40 minutes on ten; one level at a time |
| `make handoff` | the hand-off views of both levels into `build/LEVEL/handoff/` (GDS, LEF abstract, netlists with and without supplies, SDC per mode, SPEF and Liberty at SS, TT and FF) and the check that they agree (`scripts/check_views.py`) | `NUM_CORES` threads; not yet timed on a final database (the abstract, netlists and SDC took under a minute a mode on a test database) |
| `make LEVEL=L synth` ... `gds` | one stage at a time: `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco-repair`, `eco`, `final`, `gds` | `NUM_CORES` threads |
| `make bench LEVEL=L` | the testbench's twelve runs on the RTL (`tb/run.sh`) | under a minute after a 5-minute build |
| `make model` | the Murphi models of the carve-out messages, the lookup pipeline and the register bridge | minutes |

A stage reruns when the content of its inputs changes, so `build/` can be a link to a folder that survives a new checkout. A detailed route holds 41 to 48 GB in its first three iterations whatever its thread count, because the router keeps each batch of workers' grids until the batch ends, so `make signoff` routes one level at a time and this machine needs a swap file of a few GB beside it. The detailed route starts only with no global-route overflow, unless `ROUTE_WITH_OVERFLOW` gives the reason to route over it. `ECO=skip` finishes a level from its route without the timing ECO.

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

Figures name the run that made them. The layout runs grt-a-20, grt-b-14 and route-a-10 were made from the RTL of 7c78a07 and the flow of 24de414. This commit's RTL adds two changes that they do not carry: a pointer step of the write buffers rewritten in the same logic (98604a0), and the write buffers' TG bypass select cleared in reset (94c3c25), without which revision B's netlist went unknown at l2_rsp_valid in the four-state lockstep simulation. A sign-off of this RTL therefore needs a new layout run. The last full sign-off runs, signoff-a-6 (RTL e5cd28d, SIGNOFF FAIL on clocks and a stale electrical row, slack open) and signoff-b-5 (RTL 6c2640e, SIGNOFF OPEN), predate the RTL mends. signoff/pending still gives their rows, because no sign-off run has been made on this RTL.

Closed:
- Specification, plan, protocol models, full-size RTL of both revisions and the twelve bench runs, which pass on both revisions with this commit's RTL. Sign-off's lock, design, bench, coverage and mutant checks pass on both revisions with it (`signoff run --only lock,design,bench,coverage,mutants`, SIGNOFF PARTIAL with 5 passed on each).
- Operations waiting on one line are answered: a hold is forwarded to an operation only from an older waiter of its line, so a replay is no longer held behind a younger operation of its access and sent to read its page's index word again. The review run's two hang cases failed on the earlier RTL and pass.
- The waiters of one access stay in order across an unmap and a remap. An operation that has an older waiter of its page and line on another group's line, or waiting for the index, waits behind it, also while that waiter is between its take from the waiting pool and RQ. A review-run case, where a lookup accepted while its page is unmapped waits on the old group's line and a younger update of the line accepted after the remap was answered first, fails on the earlier RTL and passes. Three cases written from the reported cycles pass on both RTLs, because those exact timings were not reproduced at the ports.
- Every ready and valid output is low from the moment rst_n falls, and at power-up before the first clk edge (resets run). A register of its own, loaded from the core reset synchronizer, gates them, because the synchronizer's fan-out put mmu_rsp_valid 294 ps over its output budget at placement.
- An unmap is answered within 64 cycles while the L2 holds l2_rsp_ready low (rates run).
- Hits sustain 917 operations per 1,000 cycles with updates only, 937 with half updates and 938 with lookups alone (workload run). The write buffers hold three entries a slice and count the drains that are certain before TG.
- The fill table completes 40 fills per 1,000 cycles at a 400-cycle round trip (stream run), since replays take turns with installs at the fill request port.
- ERR_STRAY counts both strays of a cycle (review run, 64 pairs count 128).
- The scan enable is timed in shift mode with its 250 ps input delay, and no longer held at 1 by case analysis.
- The global-route stage loses no slack to its hold repairs on revision A: the loss came with the legalization and incremental route after the repairs (grt-a-19: -137.6 to -249.0 ps). Threshold-voltage swaps on the saved routes now end the stage, and took grt-a-19's route to -135.5 ps (runs/grt_a_19.rst).
- Clock gates over 32 registers are cloned at their registers, the clock leaf repair reaches leaves with the tree builder's dummy loads, and the timing ECO swaps flavours in place and reroutes only changed nets and their same-row neighbours' data nets (runs/grt_a_17.rst, runs/route_a_9.rst).
- `make signoff` writes each level's figures to runs/signoff.csv (`--record`).

Open (nothing is signed off):
- Neither revision has been repaired by the ECO or signed off on the mended RTL. Revision A is routed (route-a-10, 0 violations, setup -173.1 ps and hold -11.0 ps on the extraction). Its ECO's repair (eco-a-6) reached -13.6 ps of setup and met hold with 15 ps of margin, but with 3,240 hold buffers, and its route stopped on DRT-1231 at a clock gate's clock pin whose net the new neighbour rule had kept. It started again and did not finish in the session (runs/route_a_10.rst). Revision B is not routed: route-b-6 was stopped to give route-a-10 the machine (runs/grt_a_20.rst).
- At the global route, setup misses by 140.5 ps (A, TNS -21.1 ns) and 144.9 ps (B, TNS -43.3 ns) on capacitance scaled by 1.2, into the index read registers and the frame-buffer write tail, with 4 and 43 overflow. On B the functional hold repair cost 54 ps of setup.
- Revision B's area is 58% of the core at the global route, over the 55% that the project's layout check allows at the end. The requirements give 55% as the starting utilization of the quota revision, and B read 55% at placement.
- The ECO keeps the wires of neighbouring cells' clock nets and repairs hold with 15 ps of margin, against eco-a-5, whose route lost its hold repair (-37.2 to -56.3 ps on scan inputs). On route-a-10 the margin tripled the ECO's route, and a kept clock net lost a pin's access point (DRT-1231), so neither change is yet shown to help.
- Slack, clocks and electrical on both revisions, as listed in signoff/pending for the last sign-off runs.
- The cost of the quota revision cannot yet be given from one flow commit, and `signoff run --release` has not run.
- CI takes about 25 minutes against an aim of 20.
- Tried and taken out, each with its figures in runs/grt_a_15.rst: removing the synthesis buffers (setup -696 ps after placement) and scaling the wire capacitance with repair margins at placement (1.6 to 2.8 points of utilization).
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
