# Fillet-CTA

Fillet-CTA is the compression-tag allocator of one GPU memory partition. It maps 64 KB compressible pages to 16-line tag groups from a pool of 4,096, answers the L2 slice's lookups and state updates for every 512-byte access, and caches its index and tag lines, which live in a frame-buffer carve-out, in 20 SRAM macros. It is built in ASAP7 for an 800 MHz core clock, in two revisions that share one outline and one pin placement: revision A (level `fillet_cta`) and revision B (level `fillet_cta_quota`), which adds per-context quotas.

**The design is not signed off.** Neither revision has reached SIGNOFF PASS. The open items are listed under Status and, with their figures, in signoff/pending.

![Revision A after route-a-11, before its ECO: cells by kind, drawn by flow/layout_image.py from the routed database](runs/fillet_cta_route.png)

## Targets and results

Every layout and sign-off figure below comes from the RTL of commit d62d316. Since then only the fill table has changed (its late slots, from commit 8c6fcbd), and the bench figures come from the RTL with that change. Both revisions were built from synthesis with the flow of d62d316 (grt-a-21, grt-b-15, runs/grt_a_21.rst). Revision A was routed (route-a-11, runs/route_a_11.rst), repaired by the timing ECO of commit 7f2f19e (eco-a-9, runs/eco_a_9.rst), finished to GDS, and signed off in signoff-a-7 (runs/signoff_a_7.rst). Revision B is not yet routed.

| target | specification | revision A | revision B |
|---|---|---|---|
| core clock | 1.25 ns at SS | -0.086 ns on 142 endpoints, 3.53 ns in all, worst from the input fb_wr_req_ready (signoff-a-7) | -0.163 ns at the global route, capacitance x1.2 (grt-b-15, TNS -26.2 ns) |
| hold | met at every corner, 10 ps uncertainty | -0.017 ns at SS, -0.031 ns at TT, -0.041 ns at FF, all into data bank 7's SRAM write data, whose clock the ECO delayed (signoff-a-7) | -0.005 ns at the global route (grt-b-15) |
| routing | M1 to M7, no overflow, clean | 0 router violations after the ECO's route (eco-a-9), over 7 global-route overflow; DRC and LVS pass (signoff-a-7) | 121 global-route overflow (grt-b-15), not routed |
| port budgets | L2 500 ps, frame buffer 560 ps, MMU 680 ps, APB 5 ns | missed at the frame-buffer input fb_wr_req_ready (the core clock row); the constraints' checks pass (signoff-a-7) | met at placement; not read since |
| clock slew and port-register spread | 60 ps at TT, spread 62.5 ps | met: every item of the clocks check passes, and the check failed only on its stale pending row (signoff-a-7) | register arrivals 547.3 to 668.7 ps at SS at the global route (grt-b-15) |
| electrical | slew and capacitance limits | met (signoff-a-7) | not read |
| outline | about 4:1, die at most 69,200 um2, 50% starting utilization, B at most 55% | die 524.88 x 131.76 um (69,158 um2, 3.98:1); 52.6% at the floorplan, over the project check's 49 to 51%, and 56.6% at the end | 55% after placement, 58% at the global route |
| SLVT | at most 32% of cells | 16.9% on the final database (25,963 of 153,899 cells) | 14.6% after placement (grt-b-15) |
| static IR drop | 3% per rail | met (signoff-a-7; the SRAMs' power is an estimate) | not read |
| hit latency | at most 6 cycles | 5 cycles (bench) | 5 cycles |
| hit throughput | 900 operations per 1,000 cycles in any mix of lookups and updates | 938 lookups only, 937 half updates, 917 updates only (bench) | the same |
| map throughput | one map per 16 cycles | 63 per 1,000 cycles | 63 |
| fill rate | one fill per 25 cycles at a 400-cycle round trip | one fill per 25.6 cycles, 39.1 per 1,000 cycles from a 409-cycle entry turn in both line orders (stream run) | the same |
| mutants | 85% caught, 70% in control logic | 48 caught, 2 proved equivalent by sign-off, 2 survivors that reasoning finds equivalent but no proof covers: bit 1 of the read-address OR's running value, which is zero whenever that OR is taken because the read choice is one-hot (a hand-made copy at entry 1 also survives the bench), and the initialization-done flag (function check on this RTL) | not yet run on this RTL |
| cells | planned 92,000 (A) and 100,000 (B) | 141,077 after placement | 145,469 after placement |

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 40 ps setup uncertainty, and hold at the fast corner with 10 ps uncertainty, unless a row says otherwise. runs/README.rst lists every run with its commit, and each record in runs/ gives the reports' lines. What the quota revision costs is in the integration notes, section Cost of the quota revision.

## Building and checking

| command | what it does | threads and time on this machine (15 cores, 47 GB) |
|---|---|---|
| `make test` | what CI runs (`scripts/ci.sh`): sign-off's lock, design, bench, coverage and mutant checks on both levels, revision A through placement with the floorplan checks, the early constraint checks on both levels, and the view check's failing case | about 25 minutes |
| `make signoff` | both levels to GDS (synthesis, floorplan, placement, clock tree, global route with repair on its parasitics, detailed route, the timing ECO, fill and GDS), `signoff run` on each, then the project's scan, reset and layout checks | not yet run end to end; on revision A synthesis to the tree took 20 minutes on 4 threads, the global route 1 hour 10 minutes on 7, the detailed route 1 hour 6 minutes on 14 (route-a-11), the ECO's repair 15 minutes, and a sign-off run about 40 minutes on 14; one level at a time |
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

Closed:
- Specification, plan, protocol models, full-size RTL of both revisions and the twelve bench runs, which pass on both revisions. Sign-off's lock, design, bench, coverage and mutant checks pass on both revisions (`signoff run --only lock,design,bench,coverage,mutants`, SIGNOFF PARTIAL with 5 passed on each).
- Operations waiting on one line are answered, and the waiters of one access stay in order across an unmap and a remap. The review run's hang and order cases fail on the RTL before the mends and pass.
- Every ready and valid output is low from the moment rst_n falls, and at power-up before the first clk edge (resets run).
- An unmap is answered within 64 cycles while the L2 holds l2_rsp_ready low (rates run).
- Hits sustain 917 to 938 operations per 1,000 cycles in every mix (workload run), and the fill table completes one fill per 25.6 cycles at a 400-cycle round trip, because the replays of a fill's waiters run in late slots outside the entry's 409-cycle turn (stream run, which fails on the RTL before the late slots at a 426-cycle turn).
- ERR_STRAY counts both strays of a cycle (review run).
- The scan enable is timed in shift mode with its 250 ps input delay.
- The timing ECO repairs setup with useful skew at the last failing registers and clock gates, repairs hold with 5 ps of margin, keeps most clock nets routed, and wins back functional setup after the shift-mode hold repair (runs/eco_a_7.rst).
- `make signoff` writes each level's figures to runs/signoff.csv (`--record`).

Open (nothing is signed off):
- Revision A, signoff-a-7 (final database of eco-a-9, flow 7f2f19e): SIGNOFF FAIL with 26 checks passed, DRC, LVS, routing, electrical and IR among them, slack open, and clocks failed only on its stale pending row, which is now removed. Slack is open: setup -0.086 ns at SS from the input fb_wr_req_ready (142 endpoints), and hold -0.017 to -0.041 ns at every corner in both modes, all into data bank 7's SRAM write data. The ECO's useful-skew step had delayed that SRAM's clock with one BUFx2, which moved it by about 98 ps; the step now leaves the SRAMs out, and no layout has run with that rule yet.
- The ECO's route moves the slack that its repair leaves: eco-a-9's repair reached setup -12.5 ps and hold +5.0 ps, and its route read -93.5 ps and -41.3 ps, because the repair judges new nets on wire-load estimates. Its route stopped three times on DRT-1231 at register pins beside new cells, on nets that the same-row neighbour rule kept, and each stop started the route again.
- Revision B is not routed. Its global route keeps 121 overflow (grt-b-15), and its area is 58% of the core there, over the 55% that the project's layout check allows at the end. The requirements give 55% as the starting utilization of the quota revision, and B read 55% after placement. signoff/pending still gives B's rows from signoff-b-5, whose RTL predates the mends.
- Revision A's starting utilization is 52.6% of the core at the floorplan, over the 49 to 51% that the project's layout check allows: the write buffers' third entries grew the logic after the outline was derived.
- The scan, four-state and lockstep checks have not run on this RTL's final netlist.
- The cost of the quota revision is given at the global route only (integration notes). `signoff run --release` has not run, and the hand-off views have not been built from a final database.
- CI takes about 25 minutes against an aim of 20.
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
