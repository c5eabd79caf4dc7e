Fillet-CTA integration notes
============================

Fillet-CTA is the compression-tag allocator of one memory partition. Each of the twelve copies sits between an L2 slice on its north edge and a GDDR7 frame-buffer controller on its south edge, with the MMU port, the APB port and the test ports on its west edge. The ports and registers are specified in the interface specification. This note lists what you must provide and respect when you place the block in the chip.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - scan shift
     - domain
   * - clk
     - 1.25 ns
     - 10 ns
     - every port except APB
   * - pclk
     - 10 ns
     - 10 ns
     - APB port

clk and pclk are asynchronous. The block contains its own crossing between them, and its constraints bound that crossing to one core period with set_max_delay -ignore_clock_latency instead of a clock group. Keep those bounds at chip level rather than declaring the clocks as asynchronous groups, which would drop them. No chip-level path may run from a clk register to a pclk register or back. The block's crossing also assumes that the clk period never exceeds the pclk period, which holds in both modes.

clk and rst_n enter at the middle of the north edge. Every port on the north, south and MMU edges is timed against clk, and the APB port against pclk.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - what it resets
   * - rst_n
     - clk
     - every register, cache entry and mapping in the block
   * - presetn
     - pclk
     - the APB interface only

Both resets are active low and are asserted asynchronously. Each one is released inside the block by a two-stage synchronizer of its own clock. Every other flip-flop takes a synchronous reset, so the clock must run while the reset is low and for two more edges after the pin rises. The reset pins are asynchronous inputs with no input delay.

Hold rst_n low for at least four pclk cycles (40 ns) with pclk running. The APB side then always sees a core reset, so that an access cut by it ends with PSLVERR. presetn has no minimum width.

The frame-buffer controller's port for this block must be reset with rst_n. A core reset drops every outstanding read and write in the block, and a response from before the reset that arrives after it would be taken for a new one. Connect the same reset net to both sides, and make sure that the controller discards its queued responses for this block while rst_n is low.

After a core reset, software must enable the block again through CTRL, and the carve-out must read as zero first (see the interface specification, section Enable and initialization).

Clock-domain crossing
---------------------

All architectural registers live in the clk domain. An APB access reaches them through a four-phase request and acknowledge handshake. The request, the acknowledge and the core reset state each pass through a two-stage synchronizer, and the address, write data and read data are held stable by their sending side while the request or acknowledge is high. An access takes about eight pclk cycles when the core runs. No other signal crosses between the two domains, and nothing in the block needs a chip-level CDC waiver.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - functional mode
     - scan shift
   * - scan_en
     - tie or drive to 0
     - 1
   * - test_mode
     - tie or drive to 0
     - 1
   * - scan_in[15:0]
     - any value
     - chain inputs
   * - scan_out[15:0]
     - ignore
     - chain outputs

The block has full scan. Chain 0 holds the pclk flip-flops, and chains 1 to 15 share the clk flip-flops in balanced lengths, so no chain mixes domains. Shift both clocks at 10 ns. The shift constraints time scan_en and the scan ports against clk with 250 ps of input and output delay (chain 0's ports against pclk), so drive scan_en within 250 ps of the clk edge. The chains are stitched in the netlist after synthesis, so scan_out is 0 in the RTL and you must use the netlist for any test pattern work.

test_mode bypasses both reset synchronizers, so that rst_n and presetn reach the logic directly, and opens every clock gate. Hold rst_n and presetn high while you shift. The shift-mode timing assumes both are held released. The four flip-flops of the two reset synchronizers, and the copy of the core reset that gates the ready and valid outputs, have an asynchronous reset and no scan equivalent in the kit, so they are not on any chain.

Clock gating
------------

Wide register arrays that load rarely (fill data buffers, waiting requests, evict and write buffers, pending entries) are clocked through integrated clock gates, ICGx1_ASAP7_75t_L from the kit, one for each entry. Their enables come from the block's own logic, and test_mode opens them. You need to provide no clock-gating control.

SRAM macros
-----------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - power in the IR-drop analysis
   * - fakeram7_256x34
     - 4
     - index cache ways
     - 1 mW each
   * - fakeram_256x128
     - 8
     - line data banks
     - 2 mW each
   * - fakeram7_256x32
     - 4
     - line tags
     - 1 mW each
   * - fakeram_256x64
     - 4
     - free list
     - 1 mW each

All 20 macros are single-port ASAP7 fakeram macros with their pins on one edge on M4. They sit in one band along the block's length. The kit provides their timing at one typical corner only, so every timing and power figure that involves them is an estimate.

What to tie and constrain
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - scan_en, test_mode
     - 0 in functional operation
   * - clk, pclk
     - asynchronous, with the block's bounded crossing constraints kept
   * - rst_n
     - low for at least four pclk cycles, shared with the frame-buffer controller's port for this block
   * - presetn
     - asynchronous, no minimum width
   * - L2 port
     - 500 ps of input and output delay against clk, since the slice abuts the north edge
   * - frame-buffer channels
     - 560 ps of input and output delay against clk
   * - MMU port
     - 680 ps of input and output delay against clk
   * - APB port
     - 5 ns of input and output delay against pclk
   * - power
     - M8 and M9 straps from the chip grid, with bumps every 50 um along the block

Hand-off views
--------------

``make handoff`` writes the views of each revision into build/LEVEL/handoff/ from its final database. Use them as follows.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
   * - layout
     - fillet_cta.gds
     - chip assembly; the SRAMs are empty cells to be merged from their own layouts
   * - abstract
     - fillet_cta.lef
     - chip floorplanning and routing: outline, pins, obstructions on M1 to M7, supply pins on M8 and M9
   * - netlist
     - fillet_cta.v, fillet_cta_supply.v
     - chip timing and simulation, and with the supply connections for power checks; neither holds the physical-only cells
   * - constraints
     - fillet_cta_func.sdc, fillet_cta_shift.sdc
     - the block's own constraints in each mode, with the propagated clock tree; the port budgets refer to internal register clock pins, so read them with the block's netlist
   * - parasitics
     - fillet_cta_slow.spef, fillet_cta_typical.spef, fillet_cta_fast.spef
     - flat chip timing; the kit's extraction rules hold one process corner, so the three files are equal
   * - timing model
     - fillet_cta_slow.lib, fillet_cta_typical.lib, fillet_cta_fast.lib
     - chip timing without the block's netlist, functional mode; each corner is written in a session of its own, and without the input driving cells, which the top's own drivers replace

Both revisions keep the top module name fillet_cta, so their views carry the same cell name and differ only in their folders. ``scripts/check_views.py`` checks that the abstract's pins, the GDS's pin labels and the netlist's ports agree, and that both revisions' abstracts are identical.

Cost of the quota revision
--------------------------

Both revisions were built from synthesis to the global route from one commit, d62d316 (grt-a-21 and grt-b-15), whose RTL lacks the mends of commit 1c1c6b6. The figures below stop at that global route, and this comparison measures neither power on the workload nor IR drop. The slack rows come from ``scripts/drop_cost.tcl`` on the global-route databases, timed on the placement estimate, and from each stage's report on the global routes with capacitance scaled by 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
     - run
   * - cells after synthesis, with scan flip-flops
     - 137,632
     - 141,811
     - grt-a-21, grt-b-15
   * - cells after placement
     - 141,077
     - 145,469
     - grt-a-21, grt-b-15
   * - logic cells at the global route
     - 153,292
     - 157,968
     - grt-a-21, grt-b-15
   * - standard-cell area at the global route
     - 21,363 um2
     - 22,001 um2
     - grt-a-21, grt-b-15
   * - utilization after placement, at the global route
     - 54%, 57%
     - 55%, 58%
     - grt-a-21, grt-b-15
   * - setup at SS on the global routes
     - -167.0 ps
     - -162.8 ps
     - grt-a-21, grt-b-15
   * - hold on the global routes
     - -21.2 ps
     - -5.0 ps
     - grt-a-21, grt-b-15
   * - setup at SS, FF on the placement estimate
     - -104.6 ps, +105.2 ps
     - -88.8 ps, +198.5 ps
     - grt-a-21, grt-b-15
   * - hold at SS, FF on the placement estimate
     - -4.8 ps, -49.2 ps
     - -33.0 ps, -66.9 ps
     - grt-a-21, grt-b-15
   * - allocator loop at SS, placement estimate
     - +241.2 ps, into the stack head registers
     - -3.7 ps, into the quota check's ev_map_ok
     - grt-a-21, grt-b-15

The quota check adds about 4,400 cells and 640 um2 (3%) of standard cells, one point of utilization in the same core, and about 245 ps to the allocator loop, which it takes from 241 ps of slack to none. The block's worst paths lie elsewhere, in the fill and lookup units, in both revisions, so the worst slack does not move with the drop. The global route of B kept 121 units of overflow against 7 for A (grt-b-15, grt-a-21), at the north strip between x 280 and 320 um; on the RTL of 1c1c6b6 the two keep 33 and 31 (grt-b-19, grt-a-25).

Open items
----------

Neither revision is signed off, so neither are the views that ``make handoff`` writes from their final databases. The README and signoff/pending list each open item with its figure. The cost of the quota revision is given above at the global route of RTL d62d316 only.
