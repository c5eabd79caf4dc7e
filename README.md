# Fillet-CTA

Fillet-CTA is the compression-tag allocator of one GPU memory partition. It maps 64 KB compressible pages to 16-line tag groups from a pool of 4,096, answers the L2 slice's lookups and state updates for every 512-byte access, and caches its index and tag lines, which live in a frame-buffer carve-out, in 20 SRAM macros. It is built in ASAP7 for an 800 MHz core clock, in two revisions that share one outline and one pin placement: revision A (level `fillet_cta`) and revision B (level `fillet_cta_quota`), which adds per-context quotas.

**The design is not signed off.** Neither revision has reached SIGNOFF PASS. The open items are listed under Status and, with their figures, in signoff/pending.

![Revision A after route-a-12, RTL of 1c1c6b6, finished without the ECO: cells by kind, drawn by flow/layout_image.py from the final database](runs/fillet_cta_route.png)

## Targets and results

The RTL of this commit is that of commit 1c1c6b6. It holds the fill table's late slots, the L2 port's hold while an install waits for a late slot, and the write channel's tail that loads with every new write, and the bench figures below come from it. With the flow of commit 9d34048, whose tree stage lets each clock gate drive its registers, both revisions were built to the global route (grt-a-23, grt-b-17, runs/grt_a_23.rst). Revision A was then routed clean (route-a-12, runs/route_a_12.rst). The ECO's first round repaired it to -18.8 ps, but its route stopped on DRT-1231 and was ended by hand for time (eco-a-11, runs/eco_a_11.rst), so revision A was finished from route-a-12 without the ECO and signed off in signoff-a-9 (runs/signoff_a_9.rst). Revision B has not been routed on this RTL.

The flow of this commit differs from 9d34048 in its tree stage, which gives each clock gate at most 24 registers and sizes it to ICGx8DC, and in the ECO's repair, which takes the wires off every net with a pin whose access point the repair moved. With it both revisions were built to the global route (grt-a-24: -103.6 ps, 31 overflow; grt-b-18: -123.6 ps, 33 overflow; runs/grt_a_24.rst), and revision A was routed with 3 violations left (route-a-13). No layout of this flow is finished or signed off, so the table's layout figures still come from the runs that it names.

| target | specification | revision A | revision B |
|---|---|---|---|
| core clock | 1.25 ns at SS | -0.084 ns on 171 endpoints, 3.80 ns in all, worst from u_fill.fq_entry[0] into u_lookup.ix_page_busy, on the route without the ECO (signoff-a-9); the ECO's stopped first round had repaired to -0.019 ns (eco-a-11) | -0.120 ns at the global route (grt-b-17, TNS -25.6 ns) |
| hold | met at every corner, 10 ps uncertainty | -0.023 ns at SS, -0.013 ns at TT and -0.010 ns at FF on 2 to 6 endpoints, from scan_in[14] and scan_en, on the route without the ECO (signoff-a-9) | -0.001 ns at the global route (grt-b-17) |
| routing | M1 to M7, no overflow, clean | 0 router violations (route-a-12), over 30 single-track global-route overflow; DRC and LVS pass (signoff-a-9) | not routed on this RTL; 41 global-route overflow in 41 gcells (grt-b-17) |
| port budgets | L2 500 ps, frame buffer 560 ps, MMU 680 ps, APB 5 ns | the constraints' checks pass (signoff-a-9); 44 of the 171 setup misses start at the input fb_rd_rsp_id (worst -0.059 ns, into the fill entries' clock gate enables) and 12 at fb_wr_req_ready (worst -0.017 ns, into the write head's address registers) | met at placement; not read since |
| clock slew and port-register spread | 60 ps at TT, spread 62.5 ps | up to 93.9 ps on 961 of 19,938 clock pins, behind clock gates that drive up to 32 registers without a buffer, and one port register 69.0 ps from the mean (signoff-a-9) | register arrivals 537.1 to 705.7 ps at SS at the global route (grt-b-17) |
| electrical | slew and capacitance limits | 166 pins over the slew limit at SS (worst 0.400 ns), 5 at TT and 9 at FF, on the route without the ECO (signoff-a-9) | not read |
| outline | about 4:1, die at most 69,200 um2, 50% starting utilization, B at most 55% | die 524.88 x 131.76 um (69,158 um2, 3.98:1); 52.6% at the floorplan, over the project check's 49 to 51%, and 57% at the end (route-a-12) | 58% at the global route (grt-b-17) |
| SLVT | at most 32% of cells | 14.6% after placement (grt-a-23) | 14.0% after placement (grt-b-17) |
| static IR drop | 3% per rail | met (signoff-a-9; the SRAMs' power is an estimate) | not read |
| hit latency | at most 6 cycles | 5 cycles (bench) | 5 cycles |
| hit throughput | 900 operations per 1,000 cycles in any mix of lookups and updates | 938 lookups only, 937 half updates, 917 updates only (bench) | the same |
| map throughput | one map per 16 cycles | 63 per 1,000 cycles | 63 |
| fill rate | one fill per 25 cycles at a 400-cycle round trip | one fill per 25.6 cycles, 39.1 per 1,000 cycles from a 409-cycle entry turn in both line orders (stream run) | the same |
| mutants | 85% caught, 70% in control logic | 48 caught, 1 proved equivalent by sign-off, 2 survivors that reasoning finds equivalent but no proof covers: bit 1 of the read-address OR's running value, which is zero whenever that OR is taken because the read choice is one-hot (a hand-made copy at entry 1 also survives the bench), and the initialization-done flag (signoff-a-9) | 49 caught, 1 proved equivalent, 1 set aside by sign-off's rule, and the same read-address survivor |
| cells | planned 92,000 (A) and 100,000 (B) | 141,768 after placement (grt-a-23) | 145,733 after placement (grt-b-17) |

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 40 ps setup uncertainty, and hold at the fast corner with 10 ps uncertainty, unless a row says otherwise. runs/README.rst lists every run with its commit, and each record in runs/ gives the reports' lines. What the quota revision costs is in the integration notes, section Cost of the quota revision.

## Building and checking

| command | what it does | threads and time on this machine (15 cores, 47 GB) |
|---|---|---|
| `make test` | what CI runs (`scripts/ci.sh`): sign-off's lock, design, bench, coverage and mutant checks on both levels, revision A through placement with the floorplan checks, the early constraint checks on both levels, and the view check's failing case | about 25 minutes |
| `make signoff` | both levels to GDS (synthesis, floorplan, placement, clock tree, global route with repair on its parasitics, detailed route, the timing ECO, fill and GDS), `signoff run` on each, then the project's scan, reset and layout checks | not yet run end to end; on revision A synthesis to the global route took 1 hour 40 minutes on 8 threads beside revision B on 7 (grt-a-23), the detailed route 1 hour 25 minutes on 14 (route-a-12), the first ECO round's repair 12 minutes and its route about an hour on 14 without a DRT-1231 stop, the second round's repair 12 minutes on 4 and its route 53 minutes on 8 (eco-a-10), fill and GDS 7 minutes, and a sign-off run 45 minutes on 13 threads (signoff-a-9); one level at a time |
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
- On revision A's final database of this RTL (route-a-12), sign-off's bench, coverage, mutants, gatesim, equivalence, DRC, LVS, IR and power checks pass (signoff-a-9), all 16 scan chains shift, every control output is known after reset, and the lockstep simulation matches the RTL in 259,920 port samples with 0 mismatches (runs/signoff_a_9.rst).

Open (nothing is signed off):
- Revision A, signoff-a-9 (route-a-12 finished without the ECO): SIGNOFF FAIL. DRC, LVS, IR, bench, coverage, mutants and gatesim pass among the others. Setup misses by 84 ps on 171 endpoints, and hold by 7 to 23 ps on a few scan-input and scan-enable endpoints. The electrical check finds 166 pins over the slew limit at SS. The clock check finds up to 93.9 ps of clock slew at TT, on the nets that a clock gate drives without a buffer, and one port register 69.0 ps from the mean. These rows stand in signoff/pending, written from that run's results after it ended.
- The tree stage of flow 9d34048 let an ICGx4 drive up to 32 registers, and on the routed wires of route-a-12 109 of those nets exceed the clock slew limit. The tree stage of this commit gives each gate at most 24 registers and an ICGx8DC; no routed layout of it has been measured yet.
- The ECO's first round on route-a-12 repaired to -18.8 ps of setup and -3.2 ps of hold, but its route stopped with DRT-1231 at a pin whose net it had not changed, and the restart was ended for time (eco-a-11). The ECO's repair of this commit runs the router's pin access on the repaired placement and takes the wires off each net with a pin whose preferred access point moved; it has not yet run to the end of an ECO route. The first round's route takes the wires off about 17,000 nets and runs as long as a full route.
- The ECO's figures depend on the session: with both corners loaded, input paths read about 34 ps worse at SS and hold about 11 ps better than with the slow corner alone, because the input delays count from the mean clock arrival (runs/eco_a_10.rst). Sign-off loads one corner at a time.
- Revision B has been built to the global route only on this RTL (grt-b-17: -120.1 ps, 41 overflow). Its last routes were on the RTL of d62d316 (route-b-6, 36 violations, and eco-b-1, stopped). signoff/pending still gives B's rows from signoff-b-5, whose RTL predates the mends. B's area is 58% of the core at the global route, over the 55% that the project's layout check allows at the end.
- Revision A's starting utilization is 52.6% of the core at the floorplan, over the 49 to 51% that the project's layout check allows: the write buffers' third entries grew the logic after the outline was derived.
- The hand-off views have been written for revision A alone, from signoff-a-9's database, and `scripts/check_views.py` passed on them. `make handoff` needs both levels, and `signoff run --release` has not run.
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
