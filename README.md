# Fillet-CTA

Fillet-CTA is the compression-tag allocator of one GPU memory partition. It maps 64 KB compressible pages to 16-line tag groups from a pool of 4,096, answers the L2 slice's lookups and state updates for every 512-byte access, and caches its index and tag lines, which live in a frame-buffer carve-out, in 20 SRAM macros. It is built in ASAP7 for an 800 MHz core clock, in two revisions that share one outline and one pin placement: revision A (level `fillet_cta`) and revision B (level `fillet_cta_quota`), which adds per-context quotas.

**The design is not signed off.** Neither revision has reached SIGNOFF PASS. The open items are listed under Status and, with their figures, in signoff/pending.

![Revision A after route-a-11 and both ECO rounds (eco-a-10), RTL of d62d316: cells by kind, drawn by flow/layout_image.py from the final database](runs/fillet_cta_route.png)

## Targets and results

The RTL of this commit adds to the RTL of commit d62d316 the fill table's late slots (from commit 8c6fcbd) and the L2 port's hold while an install waits for a late slot (f52c962), and the bench figures below come from it. The RTL with the late slots and without that hold (c4c50bd) has been taken to the global route only (grt-a-22, grt-b-16, runs/grt_a_22.rst): setup -177.8 ps on revision A and -176.0 ps on revision B there, against -167.0 and -162.8 ps for the RTL of d62d316. Every routed and sign-off figure below comes from the RTL of d62d316. Revision A was routed (route-a-11), repaired by both ECO rounds (eco-a-9, eco-a-10, runs/eco_a_10.rst), finished to GDS with the flow of commit 6fe20a8, and signed off in signoff-a-8 (runs/signoff_a_8.rst). Revision B was routed (route-b-6, runs/route_b_6.rst), and its first ECO round was stopped in its route after two DRT-1231 restarts (eco-b-1, runs/eco_b_1.rst).

| target | specification | revision A | revision B |
|---|---|---|---|
| core clock | 1.25 ns at SS | -0.088 ns on 55 endpoints, 1.08 ns in all, from the input fb_wr_req_ready into the frame-buffer write tail's data registers (signoff-a-8) | -0.176 ns at the global route on this RTL (grt-b-16, TNS -75.5 ns) |
| hold | met at every corner, 10 ps uncertainty | met at SS, TT and FF in both modes (signoff-a-8) | +0.004 ns at the global route (grt-b-16) |
| routing | M1 to M7, no overflow, clean | 0 router violations after both ECO rounds (eco-a-10), over 7 global-route overflow; DRC and LVS pass (signoff-a-8) | 36 violations after route-b-6, in its global-route hot spot; 125 global-route overflow on this RTL (grt-b-16) |
| port budgets | L2 500 ps, frame buffer 560 ps, MMU 680 ps, APB 5 ns | missed at the frame-buffer input fb_wr_req_ready (the core clock row); the constraints' checks pass (signoff-a-8) | met at placement; not read since |
| clock slew and port-register spread | 60 ps at TT, spread 62.5 ps | met (signoff-a-8) | register arrivals 513.8 to 637.5 ps at SS at the global route (grt-b-16) |
| electrical | slew and capacitance limits | met (signoff-a-8) | not read |
| outline | about 4:1, die at most 69,200 um2, 50% starting utilization, B at most 55% | die 524.88 x 131.76 um (69,158 um2, 3.98:1); 52.6% at the floorplan, over the project check's 49 to 51%, and 57% at the end of eco-a-10; 58% at the global route on this RTL (grt-a-22) | 58% at the global route on this RTL (grt-b-16) |
| SLVT | at most 32% of cells | 15.8% after placement on this RTL (grt-a-22); 16.9% on eco-a-9's final database | 14.3% after placement (grt-b-16) |
| static IR drop | 3% per rail | met (signoff-a-8; the SRAMs' power is an estimate) | not read |
| hit latency | at most 6 cycles | 5 cycles (bench) | 5 cycles |
| hit throughput | 900 operations per 1,000 cycles in any mix of lookups and updates | 938 lookups only, 937 half updates, 917 updates only (bench) | the same |
| map throughput | one map per 16 cycles | 63 per 1,000 cycles | 63 |
| fill rate | one fill per 25 cycles at a 400-cycle round trip | one fill per 25.6 cycles, 39.1 per 1,000 cycles from a 409-cycle entry turn in both line orders (stream run) | the same |
| mutants | 85% caught, 70% in control logic | 48 caught, 2 proved equivalent by sign-off, 2 survivors that reasoning finds equivalent but no proof covers: bit 1 of the read-address OR's running value, which is zero whenever that OR is taken because the read choice is one-hot (a hand-made copy at entry 1 also survives the bench), and the initialization-done flag | 49 caught, 2 proved equivalent, 1 set aside by sign-off's rule, and the same read-address survivor |
| cells | planned 92,000 (A) and 100,000 (B) | 142,291 after placement (grt-a-22) | 145,214 after placement (grt-b-16) |

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 40 ps setup uncertainty, and hold at the fast corner with 10 ps uncertainty, unless a row says otherwise. runs/README.rst lists every run with its commit, and each record in runs/ gives the reports' lines. What the quota revision costs is in the integration notes, section Cost of the quota revision.

## Building and checking

| command | what it does | threads and time on this machine (15 cores, 47 GB) |
|---|---|---|
| `make test` | what CI runs (`scripts/ci.sh`): sign-off's lock, design, bench, coverage and mutant checks on both levels, revision A through placement with the floorplan checks, the early constraint checks on both levels, and the view check's failing case | about 25 minutes |
| `make signoff` | both levels to GDS (synthesis, floorplan, placement, clock tree, global route with repair on its parasitics, detailed route, the timing ECO, fill and GDS), `signoff run` on each, then the project's scan, reset and layout checks | not yet run end to end; on revision A synthesis to the tree took 20 minutes on 4 threads, the global route 1 hour 10 minutes on 7, the detailed route 1 hour 6 minutes on 14 (route-a-11), the first ECO round's repair 15 minutes and its route about an hour on 14, the second round's repair 12 minutes on 4 and its route 53 minutes on 8 (eco-a-10), and a sign-off run 51 minutes on 14 and 61 on 8; one level at a time |
| `make handoff` | the hand-off views of both levels into `build/LEVEL/handoff/` (GDS, LEF abstract, netlists with and without supplies, SDC per mode, SPEF and Liberty at SS, TT and FF) and the check that they agree (`scripts/check_views.py`) | `NUM_CORES` threads; not yet timed on a final database (the abstract, netlists and SDC took under a minute a mode on a test database) |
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
- The timing ECO repairs setup with useful skew at the last failing registers and clock gates, repairs hold with 5 ps of margin, keeps most clock nets routed, and wins back functional setup after the shift-mode hold repair (runs/eco_a_7.rst). Its second round met hold at every corner on revision A (signoff-a-8).
- `make signoff` writes each level's figures to runs/signoff.csv (`--record`).

Open (nothing is signed off):
- The RTL of this commit has not been laid out. Its late slots, without the port's hold, were taken to the global route only (grt-a-22, grt-b-16). Neither revision is routed or signed off on it. Its setup at the global route is 11 to 13 ps worse than the RTL of d62d316, and its TNS about twice as large.
- Revision A on the RTL of d62d316, signoff-a-8 (final database of eco-a-10): SIGNOFF FAIL with 22 checks passed, DRC, LVS, routing, clocks, electrical and IR among them, and hold met at every corner. Slack is open on setup alone: -0.088 ns at SS from the input fb_wr_req_ready into seven of the write tail's data registers and 48 more endpoints (1.08 ns in all). The fanout of that input enables about 160 registers, and the second ECO round, which repairs by sizes alone, cannot shorten its wires. The stream run's fill rate fails on that RTL, so bench is open and coverage, mutants and gatesim stopped on it.
- The ECO's figures depend on the session: with both corners loaded, input paths read about 34 ps worse at SS and hold about 11 ps better than with the slow corner alone, because the input delays count from the mean clock arrival (runs/eco_a_10.rst). Sign-off loads one corner at a time.
- The ECO's first round judges its new nets without wires, and its route moved setup from the repair's -12.5 ps to -93.5 ps (eco-a-9). The second round keeps to sizes and flavours and reached 0 router violations with no DRT-1231 stop.
- Revision B on the RTL of d62d316 was routed with 36 violations left in its global-route hot spot (route-b-6). Its first ECO round repaired to -21.8 ps (hold +5.0 ps) and was stopped in its route after two DRT-1231 restarts at pins that the neighbour rule had kept (eco-b-1), and it has no sign-off on that RTL. Its area is 58% of the core at the global route on both RTLs, over the 55% that the project's layout check allows at the end. signoff/pending still gives B's rows from signoff-b-5, whose RTL predates the mends.
- Revision A's starting utilization is 52.6% of the core at the floorplan, over the 49 to 51% that the project's layout check allows: the write buffers' third entries grew the logic after the outline was derived.
- The scan, four-state and lockstep checks have not run on a final netlist of the current RTL. On revision A's final netlist of eco-a-10 (RTL of d62d316) all 16 chains shift, every control output is known after reset, and the lockstep simulation matches the RTL in 251,959 port samples with 0 mismatches.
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
