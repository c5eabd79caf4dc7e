# Fillet-CTA

Fillet-CTA is the compression-tag allocator of one GPU memory partition. It maps 64 KB compressible pages to 16-line tag groups from a pool of 4,096, answers the L2 slice's lookups and state updates for every 512-byte access, and caches its index and tag lines, which live in a frame-buffer carve-out, in 20 SRAM macros. It is built in ASAP7 for an 800 MHz core clock, in two revisions that share one outline and one pin placement: revision A (level `fillet_cta`) and revision B (level `fillet_cta_quota`), which adds per-context quotas.

![Revision A after placement](runs/fillet_cta_place.png)

The figures below come from the runs that each row names. Timing is at the slow corner with 5% OCV and 40 ps setup uncertainty. The design is not signed off: the flow ends at placement, and timing at placement misses the clock by far.

| target | specification | measured | from |
|---|---|---|---|
| core clock | 1.25 ns at SS, 0.63 V, 100 C | worst setup slack -0.73 ns after placement, ideal clocks | place-a-6 (runs/) |
| hold | met at FF with 10 ps uncertainty | not run (no clock tree) | |
| APB and scan shift clocks | 10 ns | constrained, early check passes | CI early check |
| port budgets | L2 500 ps, frame buffer 560 ps, MMU 680 ps, APB 5 ns | constrained, early check passes | CI early check |
| outline | about 4:1, 50% starting utilization (B at most 55%) | 507.60 x 127.44 um core from synth-a-1 at 50.0%; 51.1% at the start of place-a-6 | synth-a-1, place-a-6 |
| pin sides | L2 north, frame buffer south, MMU, APB and test west | held by the floorplan check | CI floorplan check |
| routing layers | signals M1 to M7, power M8 and M9 | set in the flow; not routed yet | |
| static IR drop | 3% per rail | not run | |
| SLVT share | at most 32% of cells | 14.9% after placement | place-a-6 |
| hit latency | at most 6 cycles | 5 cycles | bench, test=latency |
| hit throughput | at least 900 operations per 1,000 cycles | 900 | bench, test=workload |
| map throughput | at least 62 maps per 1,000 cycles | 63 | bench, test=workload |
| cells | planned 92,000 (A) and 100,000 (B) | A 119,699, B 124,100 after synthesis | synth-a-3, synth-b-3 |

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs (`scripts/ci.sh`): sign-off's lock, design, bench, coverage and mutant checks on both levels, the flow of revision A through placement with the floorplan checks, and the early constraint checks on both levels |
| `make LEVEL=fillet_cta synth` | ORFS synthesis at the slow corner |
| `make LEVEL=fillet_cta place` | floorplan, macros, pins, power grid, scan insertion and placement, one database per stage under `build/LEVEL/` |
| `make bench LEVEL=fillet_cta` | the testbench's twelve runs on the RTL (`tb/run.sh`) |
| `make model` | the Murphi models of the carve-out messages, the lookup pipeline and the register bridge (outside CI) |
| `make outline` | derives `flow/outline.tcl` from revision A's synthesized area |

A stage reruns when the content of its inputs changes. Make `build/` a link to a folder outside the checkout if you want results to survive a new checkout.

The project needs these installed tools: `signoff` (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, and from Debian `jq` and `rumur`. `scripts/setup.sh` installs the Debian packages and checks the rest.

## Documents

- `doc/plan.rst`: the implementation plan, with units, pipeline, sizing, clocking, floorplan and budgets.
- `doc/interface.rst`: the specification of the ports, registers and carve-out.
- `doc/microarchitecture.rst`: the units' micro-architecture.
- `doc/protocol_model.rst`: the protocol models and the rules that they settled.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table and the records of runs that decided something.

## Status

Figures in this file come from commit 81c1c31 for synthesis and placement (runs/place_a_3.rst) and from the latest commit for the bench, coverage and mutants. The RTL has not changed since.

Closed:
- The specification of the ports, registers and carve-out, and the plan with its sizing, floorplan and clocking.
- Murphi models of the carve-out messages, the lookup pipeline and the register bridge (`make model`, all three pass).
- Full-size RTL of both revisions with FILL_ENTRIES = 16, and the twelve bench runs, which pass on both revisions. Random seeds 1 to 100 of the random run also pass as a probe.
- Coverage of the RTL by the bench: revision A 99.4% of lines and 98.8% of branches, revision B 99.4% and 98.8% (sign-off's coverage check, now in CI).
- Synthesis of both revisions, and revision A placed on the designed floorplan with scan chains stitched. The floorplan check and the early sign-off checks pass on both levels.

Open:
- Timing at placement misses the clock by 0.73 ns (the goal at this stage is -0.06 ns). The worst cones are the index set-state read into IX and the fill entries' drain decision (runs/place_a_2.rst, runs/place_a_3.rst).
- Revision B is synthesized and checked on its netlist but not placed.
- No clock tree, routing, GDS, final netlist, hold, IR-drop, DRC or LVS yet, so nothing is signed off. `make signoff` has no stages past placement, and `signoff/pending` lists each check that therefore fails.
- The bench catches 21 of 30 mutants in revision A (70%, bar 85%) and 12 of 20 in control logic (60%, bar 70%); the survivors need new tests. In revision B the mutant check cannot run: the Verilog that its Yosys step writes holds a part-select that Verilator simulates wrongly, so its baseline run test=pool fails. That is a fault of the tool chain, listed with a 'tool:' reason in signoff/pending, and the plain bench run test=pool of revision B stands in for the quota check.
- The project's own scan shift simulation and four-state reset simulation are not written yet.
- Synthesis gives 119,699 cells for revision A (about 108,000 without buffers) against the specification's planned 92,000.
- The hit throughput of 900 operations per 1,000 cycles meets its goal with no margin, because the workload offers exactly 0.9 a cycle.
- CI takes about 45 minutes against an aim of 20, most of it synthesis and placement of revision A.
