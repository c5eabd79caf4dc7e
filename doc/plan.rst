Fillet-CTA implementation plan
==============================

Fillet-CTA is the compression-tag allocator of one GPU memory partition. It sits between an L2 slice on its north edge and a GDDR7 frame-buffer controller on its south edge, and takes map and unmap requests from the MMU on its west edge. Twelve copies go on the chip. The block is built in ASAP7 for an 800 MHz core clock. Two revisions share one outline, one pin placement and one macro placement: revision A (level fillet_cta) and revision B (level fillet_cta_quota), which adds per-context quotas and is selected by the define CTA_QUOTA. The behaviour at the ports and registers is specified in the interface specification. This document gives the structure, the floorplan, the clocking and the figures that size them.

Function
--------

When the MMU maps a 64 KB compressible page, the allocator pops a 16-line tag group from a pool of 4,096 and records the page-to-group entry. An unmap returns the group. For every 512-byte access the L2 sends a lookup, which returns the four 4-bit sector states of the access, or a state update, which merges new states under a mask.

The index (one 16-bit entry per page) and every group's lines live in a carve-out of frame-buffer memory. The block caches both:

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - organization
   * - index cache
     - fakeram7_256x34
     - 4
     - one way per macro, 256 sets at page[7:0], entry {valid, dirty, tag page[15:8], group}
   * - line data
     - fakeram_256x128
     - 8
     - bank {way, set[1:0]}, row set[9:2], set {group[5:0], line}
   * - line tags
     - fakeram7_256x32
     - 4
     - macro set[1:0], row set[9:2], both ways' {valid, dirty, tag group[11:6]} and the LRU bit
   * - free list
     - fakeram_256x64
     - 4
     - 1,024 words of four 16-bit slots, the whole pool on chip

Per-set valid, mapped, dirty and replacement state of the index is held in flip-flops, so a map writes its way without reading the set first and an unmap clears its way without a write. Because the carve-out index is direct and complete and an unmap brings its group back, neither a map nor an unmap reads memory.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - content
   * - lookup pipeline
     - cta_lookup
     - arbitration and admission, index read and compare, pending override, line tag compare, response queue
   * - bank slices and crossbar
     - cta_bank, cta_linetag
     - eight data slices with write buffer, read bypass, quad select and merge; four tag slices
   * - index control
     - cta_index
     - four index ways, per-set state in flip-flops, way choice
   * - pending-write buffer
     - cta_pending
     - maps and unmaps from the pop to the acknowledgement of their carve-out write, matched by page
   * - fill and evict engine
     - cta_fill
     - FILL_ENTRIES fill entries with 128-bit buffers, shared waiting pool, evict buffer, unmap engine, zeroing, frame-buffer channels
   * - allocator
     - cta_alloc
     - MMU port, free-list stack with prefetched top, initialization, quota check in revision B
   * - registers
     - cta_regs
     - APB slave, clock-domain bridge, control, status and counters
   * - wrappers
     - cta_sram_*, cta_clock_gate, cta_sync, cta_reset_sync
     - macros, clock gates, synchronizers

The micro-architecture of each unit is described in the micro-architecture notes.

Lookup pipeline
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - RQ
     - 0
     - request register, arbitration, admission, pending-buffer match on the page (registered)
   * - IX
     - 1
     - index SRAM read cycle, four tag compares, way select, pending override, group registered
   * - LA
     - 2
     - line address {group, line} broadcast, tag macro and both ways' data banks read
   * - TG
     - 3
     - tag compare and way choice, quad select, update merge, waiting-pool insert on a miss
   * - XB
     - 4
     - the hit way's quad gathered to the response register
   * - RS
     - 5
     - response register drives l2_rsp

A hit therefore answers five cycles after its request. Misses, and operations on a page or line with a fill outstanding, leave the pipeline into the shared waiting pool and replay after the fill in their order of arrival. Nothing stalls after RQ. An operation is admitted only while the pool has a slot for it and for every operation already in IX to TG, while the response queue has a slot for every response in flight, and, for an update, while both write buffers of its bank pair have room. Fill installs and replays win arbitration, then the pending buffer's map writes, then unmaps, then the L2.

Sizing
------

Index bandwidth
~~~~~~~~~~~~~~~

The index ways are single-port and every L2 operation reads all four. Hits at 0.9 a cycle and maps at one in 16 cycles use 0.9625 of the index cycles, which leaves 0.0375, enough for one unmap or one index fill every 27 cycles. A map must therefore cost exactly one index cycle. It is written through, and the way it writes stays dirty (never replaced) until its carve-out write is acknowledged.

Fill table
~~~~~~~~~~

A fill entry holds its read id and line buffer for one carve-out round trip and 9 cycles besides. The replays of its waiting operations run under one of eight late slots, which takes over the fill when its install leaves, so they add nothing to the entry's turn. At 400 cycles and FILL_ENTRIES = 16 the table completes one fill every 25.6 cycles, within 5% of one fill per 25 cycles, and at 24 entries one every 17.0 cycles. The testbench's stream run measures the entries' turns over about 46 turns each, 409 cycles in both line orders. The accepted range is 8 to 24 entries.

FILL_ENTRIES is 16. The first synthesis of revision A at 16 entries gave 102,711 cells, about 91,000 without buffers, against the specification's planned size of 92,000 cells (the figure that the size check counts). The customer's estimate of 46,000 cells is half of that figure, and no setting in the accepted range comes near it: the fill entries account for about 13,000 cells, so 8 entries would save about 6,500. The cells that the estimate did not foresee are the index state read and written in one cycle (256 sets of 14 bits behind a 256-to-1 read), the 32-slot waiting pool with its age matrix, and the 32-entry pending buffer with a page compare per entry.

Pending buffer
~~~~~~~~~~~~~~

Every map and unmap stays in the pending buffer until its carve-out write is acknowledged, so that a lookup can never reload an old index entry from the carve-out. At one map in 16 cycles and a 400-cycle round trip, 25 entries are in flight. The buffer holds 32. With unmaps at one in 27 cycles at the same time, 15 more would be needed, and mmu_req_ready then falls while the buffer is full.

Write identifiers
~~~~~~~~~~~~~~~~~

At a 400-cycle round trip the writes in flight are about 25 map writes, 15 unmap writes, 15 unmap zero-line groups (16 writes under one id each) and about 16 line write-backs, 71 in all. Seven-bit ids (128) cover them.

Write channel
~~~~~~~~~~~~~

An unmap costs one index write and 16 zero-line writes. At one unmap in 27 cycles that is 0.63 writes a cycle, and maps add 0.0625. The 128-bit write channel takes one write a cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - clk
     - 1.25 ns
     - 10 ns
   * - pclk
     - 10 ns, asynchronous to clk
     - 10 ns

Each reset asserts asynchronously and is released through a two-stage synchronizer in its own domain. Every other flip-flop has a synchronous reset, because the kit's scan flip-flops have no asynchronous reset. The registers live in the clk domain. APB reaches them through a four-phase request and acknowledge that idles low, with two-stage synchronizers and held data. Wide register arrays that load rarely sit behind clock gates, one gate per entry.

The modes are func and shift. In shift, test_mode is 1, both clocks run at 10 ns, the reset synchronizers are bypassed and every clock gate is open. scan_en switches between shift and capture cycles, so it is timed as an input with 250 ps of delay against clk, like the scan inputs, and the tree that carries it to every scan flip-flop and clock gate has its setup and hold checked in shift. The tester holds rst_n and presetn released while it shifts, so the shift constraints set both to 1. Without that, the bypassed synchronizers would let each reset port be timed as data into the synchronous resets and into apb_pready within the reset ports' 1.25 ns bound. The pclk flip-flops form chain 0. The clk flip-flops are balanced over chains 1 to 15.

The clock enters at the middle of the north edge, which keeps the longest branch of the tree near half the block's length. The tree is built from LVT buffers up to BUFx12, with its wires estimated on M5. The SRAM clock pins hang on the register tree rather than on a tree of their own, so that the macros and the flip-flops that read them are balanced. Each SRAM takes a buffer of its own at its clock pin, fed from the net one level above the nearest register leaf, so the SRAM is clocked one buffer stage before the registers beside it. Every SRAM input needs 50 ps of hold, and clocked at the leaf's own latency the SRAMs needed hold buffers on their address pins that cost the worst setup path 288 ps at SS (runs/grt_a_15.rst).

The tree builder gives the ungated registers a tree of their own about ten levels deep, while the branches behind the clock gates pass about eight stages including the gate, so that the gated registers arrive some 110 ps early at the fast corner. Before hold is repaired on global-route parasitics, each clock gate therefore takes delay buffers ahead of its clock pin until its branch arrives at the mean of the ungated registers, and a gate whose branch arrives late takes its clock from one tree buffer higher up. Each clock gate clocks at most 24 registers: a gate with more is copied, and its registers are halved along the wider side of their spread until each group fits, so that the 32- to 128-register words that most gates clock fall into groups of 16. The tree stage takes out the buffers that the tree builder grows below each gate and sizes the gate to ICGx8DC, so that the gate drives its registers itself and the balancing delays its clock pin, and its enable, by the branch's former delay. An ICGx8DC's output slew at TT is 45.5 ps into 46 fF where an ICGx4's is 89.7 ps (the kit's Liberty). With ICGx4 gates of up to 32 registers, the routed wires gave up to 93.9 ps of clock slew at TT against the 60 ps allowed (signoff-a-9).

After the tree is built, every leaf whose driver stands over 30 um from its registers' centroid gets a BUFx12 at that centroid, and every leaf whose registers span over 60 um is split in two, at the widest gap between them where that gap exceeds 30 um. The tree builder's dummy loads stay on the driver's net. Until grt-a-16 those loads hid the fill queue's slot leaves (drivers 95 um from their registers) and two leaves of data bank 7 from this repair, and signoff-a-5 read 214.6 ps of clock slew at TT there (runs/grt_a_16.rst). On route-a-9 the ECO found 7 leaves over 55 ps of clock slew, against 42 before this repair (runs/route_a_9.rst).

The timing ECO on the routed database gives each register or clock gate that still misses setup after its sizing and flavour repairs one BUFx2 on its clock pin, which delays its clock by about 25 ps at SS, where the paths that it launches keep 45 ps and its data pin keeps 30 ps of hold. A register on a port path takes the delay only where its clock then arrives at most 30 ps after the registers' mean, and a clock gate on a port path never, so the port budgets and their clock spread keep their meaning. On route-a-10 this useful skew took the ECO's setup repair from -13.6 ps to +0.1 ps (runs/eco_a_7.rst).

The ECO runs in two rounds. The first repairs the routed database with every move the resizer has, and its route moves the slack away from the repair's estimate, because a net that the repair makes has no wire in its timing until it is routed and extracted. On route-a-11 the first round's repair reached -12.5 ps and its route read -93.5 ps (runs/eco_a_9.rst). The second round repairs the first round's routed database on its extraction by flavours, sizes, clock delays and hold buffers alone, with 10 ps of setup margin, so that the nets that it touches keep their extracted parasitics. On eco-a-9's database it took the wires off 3,019 nets against 11,389 in the first round, and sign-off then found hold met at every corner and setup at -88 ps on 55 endpoints, all behind the input fb_wr_req_ready, whose wires sizes alone cannot shorten (runs/eco_a_10.rst, runs/signoff_a_8.rst).

Floorplan
---------

The outline is a rectangle about four times as long as it is tall. It is set by 50% starting utilization of the base, counting standard cells after scan insertion and the macros over the core. The macros total 16,949 um2. With A um2 of standard cells, the core area is 2 (16,949 + A) and the core height is the square root of a quarter of that, rounded to whole placement rows. The synthesis of revision A's current RTL gives 16,856 um2 of standard cells after scan insertion, so the core is 522.72 by 129.60 um (67,745 um2) and the die adds a 1.08 um margin on each side for the pins. The first synthesis had given 507.60 by 127.44 um, and the outline was derived again when the pipeline's timing changes grew the logic. The outline is generated into flow/outline.tcl by make outline, and both revisions read it. Revision B's synthesis gives about 4% more standard-cell area than revision A's, in the same core, and may reach 55%.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 3ddad78 with FILL_ENTRIES = 16. Its synthesis gives 125,005 cells for revision A and 129,363 for revision B, and the 50% starting utilization of revision A gives a core of 522.72 by 129.60 um (67,745 um2) and a die of 524.88 by 131.76 um (69,158 um2), which both revisions keep. From here on an RTL change needs a reason from a report, a review finding or a failing test, and that reason goes in its commit message.

One change followed the freeze. grt-a-9's worst setup path (-349 ps on the global route) ran from u_lookup.tg_op[24], which every bank reads, through four levels of buffers into the banks' entries; each bank now reads the TG operation's quad, states and mask from a register copy of its own. In the probe grt-a-10 this took setup on the global route to -161 ps and the overflow from 121 to 32 (runs/grt_a_10.rst). Synthesis gives 125,537 cells for revision A and 129,086 for revision B; the outline is unchanged.

All 20 macros form one band 84 um tall, centered, which leaves a strip of 21.7 um along each long edge for the buses that run the long way. From west to east the band holds:

1. a logic bay for the MMU and APB interfaces and the allocator,
2. the free list as two stacked pairs,
3. the index as two stacked pairs,
4. a central logic bay for the pipeline control, pending buffer, fill table and fill and evict engine,
5. the line tags as two stacked pairs,
6. the eight data banks as four facing pairs.

Every macro has its pins on its west edge (M4). Each pair is therefore placed with one macro mirrored, so that the two pin edges face a shared channel that holds that memory's logic, and back-to-back edges abut with a power channel only. The north strip carries the lookup address and the gathered quads. The south strip carries the 128-bit fill and evict data. A soft placement blockage keeps the placer's cells out of the north strip over the line-tag columns and the mouth of their channel (x 262.22 to 297.00 um), where the north strip's buses to the data banks cross the tag channel's own wires leaving north: with the strip there filled to 40 to 50%, both revisions' detailed routers left their violations in that window, and without the cells revision B's router left one violation in the whole block (runs/grt_b_9.rst, runs/route_b_5.rst).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north, above the index pairs and the central bay
     - l2_req_*, l2_rsp_*
     - 92
   * - north, middle
     - clk, rst_n
     - 2
   * - south, under the central bay and the first banks
     - fb_rd_*, fb_wr_*
     - 360
   * - west
     - mmu_*, pclk, presetn, apb_*, scan_en, test_mode, scan_in, scan_out
     - 185

Power
-----

Signals use M1 to M7, and the grid uses M8 and M9, stepping down through sparse M7, M6 and M5 straps to the M1 and M2 followpins. M5 straps cross the macros to reach their M4 supply pins. Static drop must stay within 3% on each rail, with each 256x128 macro at 2 mW and each smaller macro at 1 mW. The chip grid feeds each rail through bumps 50 um apart along the block, each modeled as points on the M9 straps under a 16 um pad. The VDD and VSS bumps form two square grids staggered by 25 um in both directions, and flow/power_sources.tcl writes their feed points for the drop analysis from the floorplan's straps.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget at SS with 5% OCV and 40 ps uncertainty
   * - IX stage
     - SRAM clock to output 240 ps (218 ps plus the 10% derate of a typical-only view), four 8-bit compares, group select and pending override, setup: about 550 ps of 1,250 ps
   * - allocator loop
     - usage and share selects, 13-bit compare, stack pointer and counter update: about 500 ps
   * - crossbar
     - group registered at the east end of the central bay, IX leg about 160 um, LA leg to the last bank about 300 um, one register at each slice and one at the gather point
   * - L2 port
     - 500 ps outside, so registers sit at the pins
   * - frame-buffer channels
     - 560 ps outside
   * - MMU port
     - 680 ps outside, across the partition crossbar
   * - APB port
     - 5 ns outside on the 10 ns pclk

SLVT cells are limited to 32% of cells, and LVT is unrestricted. Flip-flops and clock buffers use LVT.
