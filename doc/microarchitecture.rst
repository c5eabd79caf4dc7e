Fillet-CTA micro-architecture
=============================

Fillet-CTA is one flat level built from the modules below, each in its own file under rtl/. This document describes how each module works and what its users must respect.

cta_regs, cta_apb_slave and cta_reg_bridge
------------------------------------------

The registers live in the core clock domain. The APB port runs on pclk, so every access crosses between the two clocks through a four-phase request and acknowledge handshake that idles low. cta_apb_slave is the pclk side, cta_reg_bridge the clk side, and cta_regs holds both together with the register file.

.. list-table:: Signals between the two sides
   :header-rows: 1

   * - signal
     - direction
     - crossing
   * - req
     - pclk to clk
     - two-stage synchronizer (u_bridge.u_req_sync)
   * - req_write, req_addr, req_wdata
     - pclk to clk
     - held while req is high, captured on the clk side when the synchronized req rises
   * - ack
     - clk to pclk
     - two-stage synchronizer (u_apb_slave.u_ack_sync)
   * - ack_rdata, ack_error
     - clk to pclk
     - held while ack is high, captured on the pclk side when the synchronized ack is seen
   * - rst_n
     - clk to pclk
     - two-stage synchronizer (u_apb_slave.u_core_reset_sync), the pclk side's view of the core reset

An access runs as follows:

#. In its idle state the APB side samples apb_psel. It stores pwrite, paddr[11:2] and pwdata and raises req, provided the synchronized acknowledge is low.
#. The core side sees the synchronized req rise, captures the held fields in the next cycle and performs the access in the cycle after that. Reads and writes take effect in that one cycle.
#. The core side stores the read data and the error flag and raises ack.
#. The APB side sees the synchronized ack, copies the response into apb_prdata and apb_pslverr, drops req and drives apb_pready for one cycle.
#. The core side sees req fall and drops ack. The APB side starts no new request until it sees ack low.

At 800 MHz and 100 MHz an access ends about five pclk cycles after its setup phase, and a following access waits up to three more cycles for the return to zero. The core side decodes the address and answers PSLVERR for an offset outside the register map.

The crossings use only two structures. Single control bits pass through cta_sync. Every wider field is held stable by its sending side while its request or acknowledge is up, and the receiving side loads it with an enable that follows from the synchronized request or acknowledge. Constrain the paths between the two sides with a maximum delay of one clk period and no hold check, rather than a false path, because the receiving side samples the held fields two edges after the first synchronizer stage.

Resets
~~~~~~

The core side acts only on a request that it has seen rise since its own reset. A flag is set when the synchronized request is seen low and cleared when an access starts. A request that is already high when the core side leaves reset is answered with an error acknowledge and is not performed, so the APB side ends that access with PSLVERR.

The APB side keeps a synchronized copy of the core reset. An access that starts while it reads the core as in reset ends in the next cycle with PSLVERR and apb_prdata 0, and raises no request. An access that is waiting for its acknowledge when the core goes into reset ends the same way and drops its request. The copy is released two pclk edges after the core's own reset ends. At the specified clocks only an access that starts in the first pclk cycle after rst_n rises can still be refused, which is inside the three cycles that the specification allows.

An APB reset clears the APB side only. apb_pready is gated with the synchronized APB reset, so it falls as soon as presetn falls rather than at the next pclk edge. A request cut by the reset falls at the next pclk edge, and at the specified clocks the core side has performed it or dropped it well before the interface leaves reset. After reset the APB side waits four pclk cycles before it raises a request, so that the acknowledge of a cut request has reached its synchronizer. An access that starts in the first cycle after presetn rises is held with apb_pready low and then completes.

These rules rely on two conditions that hold in both modes. rst_n must stay low for at least four pclk cycles, so that the APB side always sees a core reset. The clk period must not exceed the pclk period.

Register file
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - implementation
   * - ID
     - constant from the parameters FILL_ENTRIES and REVISION
   * - CTRL
     - ENABLE and ZERO are written together while ENABLE is 0. Once ENABLE is 1, writes to CTRL and BASE are ignored until core reset.
   * - STATUS, FREE
     - read from status_ready, status_init_busy, status_zero_busy and free_count
   * - ERR_STRAY, ERR_UNMAP
     - 16-bit counters of ev_stray and ev_unmap_error that stop at 0xFFFF
   * - OPS to UNMAPS
     - 32-bit wrapping counters of ev_op, ev_index_miss, ev_line_miss, ev_map_ok, ev_map_refused and ev_unmap_ok
   * - SHARE[16]
     - 13-bit registers, reset to 4096, driven to the allocator on share_flat (revision B)
   * - USAGE[16]
     - read from usage_flat (revision B)

Each event input is a one-cycle pulse and counts one event. ctrl_enable and ctrl_zero change at the same clk edge, so the sequencing logic at the top can take ZERO when it sees ENABLE rise.

cta_sync
--------

cta_sync is the two-stage synchronizer for single control bits. Both stages take the synchronous reset of the receiving domain. The first stage feeds only the second. Never end a scan chain on the first stage, since the first stage must feed nothing but the second.

cta_reset_sync
--------------

cta_reset_sync releases a reset in its own domain. Its two flip-flops are cleared asynchronously by the reset pin and release the output two clock edges after the pin rises. With test_mode at 1 the output follows the pin, so that the tester controls every reset directly. The top holds two instances, u_core_reset on clk and u_apb_reset on pclk.

Synthesis maps both flip-flops to DFFASRHQNx1_ASAP7_75t_L with SETN tied high. The kit has no scan flip-flop with an asynchronous reset, so these four flip-flops stay off the scan chains. They are the only flip-flops in the design with an asynchronous reset.

cta_clock_gate
--------------

cta_clock_gate instantiates the kit's integrated clock gate ICGx1_ASAP7_75t_L as u_icg. The cell latches enable while clk is low and passes clk while the latched value is 1. test_en opens the gate, and the top connects it to test_mode so that every gated register shifts in scan. The platform lists ICG cells as dont-use, so the flow does not resize the instantiated x1 cell and the clock tree buffers its output.

SRAM wrappers
-------------

Each macro type sits behind one wrapper with the ports clk, ce, we, addr[7:0], wdata and rdata. The macro instance is always u_macro.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - count
     - used by
   * - cta_sram_256x34
     - fakeram7_256x34
     - 4
     - index ways (cta_index)
   * - cta_sram_256x128
     - fakeram_256x128
     - 8
     - line data banks (cta_bank)
   * - cta_sram_256x32
     - fakeram7_256x32
     - 4
     - line tags (cta_linetag)
   * - cta_sram_256x64
     - fakeram_256x64
     - 4
     - free list (cta_alloc)

A read is a cycle with ce at 1 and we at 0, and rdata is valid in the next cycle only. In any other cycle rdata is unknown, because the kit's model drives X when ce is 0 and a write cycle returns the old word. Register or use rdata only in the cycle after your own read.

The kit's behavioral models OR a write into the stored word. The testbench therefore uses its own models from tb/models, which write correctly and have the same module names and pins.

fillet_cta
----------

fillet_cta is the top level. It holds the reset synchronizers, the enable sequence and one instance of every unit. The core reset passes through u_core_reset on clk and the APB reset through u_apb_reset on pclk. cta_regs takes the pclk view of the core reset from its own synchronizer. scan_out is tied to 0 because the chains are stitched after synthesis. The define CTA_QUOTA selects revision B and sets the REVISION parameter of cta_regs to 2.

The enable sequence runs in the core clock domain:

#. The first cycle in which ctrl_enable reads 1 gives the one-cycle pulse init_start, and STATUS.INIT_BUSY is set.
#. cta_alloc loads the free list and cta_lookup clears the line tags. The top waits for both alloc_init_done and lookup_init_done.
#. If CTRL.ZERO was written with ENABLE, the top pulses zero_start and sets STATUS.ZERO_BUSY until cta_fill reports zero_done.
#. The top then sets ready, which is STATUS.READY. l2_req_ready and mmu_req_ready stay low until this point.

The index set state is cleared by the core reset itself, so the index macros need no clearing pass.

cta_lookup
----------

cta_lookup is the lookup pipeline. It contains the request arbiter, the stage registers, the index unit cta_index, four line-tag slices cta_linetag, eight data-bank slices cta_bank and the response queue. A hit takes five cycles from the request's transfer to l2_rsp_valid.

.. list-table:: Pipeline stages
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - RQ
     - 0
     - L2 request buffer head, arbitration and admission, index macro address, pending-buffer query, busy_page query, index set state read
   * - IX
     - 1
     - four way compares, pending override, unmap decision, index install write, group registered
   * - LA
     - 2
     - line address {group, line}, tag slice and both data banks of the pair read, busy_line query, unmap results reported
   * - TG
     - 3
     - tag compare, write-buffer bypass, quad select and merge, gather of the hit way's quad, pool insert, install and drop writes
   * - XB
     - 4
     - response register drives l2_rsp

The plan's separate XB gather cycle is folded into TG, so the response register loads at the end of TG. This keeps the hit latency at five cycles. The gather path runs from the bank macro output through the bypass multiplexer, the quad select and the 2:1 way select to the response register at the L2 pins.

An L2 request enters a two-entry buffer at the pins. l2_req_ready is a register and is high while the buffer will have a free entry at the next edge, so a request that loses arbitration waits in the buffer without a combinational ready path.

Arbitration and admission
~~~~~~~~~~~~~~~~~~~~~~~~~

One request enters IX per cycle. The arbiter grants in this order:

#. a map cache write from cta_pending,
#. a fill request from cta_fill (index install, line install, replay, drop pass),
#. an unmap from cta_alloc,
#. the head of the L2 request buffer.

Map cache writes come first because their way choice sits on the RQ path to the index macros, and a short grant keeps that path inside the cycle. They arrive at most once per map and never hold back a fill for more than one cycle. While a fill request is valid, no unmap or L2 request is granted, so fill returns win over new work.

An L2 operation or a replay is admitted only when all of the following hold:

* the free pool slots reported by cta_fill exceed the operations in IX, LA and TG plus the pool inserts of the last two cycles,
* a response slot is free (the output register and the eight queue entries are counted as nine credits),
* for an update, both bank slices of the pair access[4:3] and the pair's tag slice have a write-buffer entry that is not used or reserved,
* for a lookup, neither bank slice of the pair has a full write buffer.

An admitted update reserves one entry in both bank slices of its pair and in the pair's tag slice. At TG the reservation becomes a buffer entry in the slice that is written and is released in the others. A line install reserves the same way, and a drop pass reserves one entry in every tag slice. Because every buffer entry that TG can need is reserved at RQ, nothing stalls after RQ. A buffer drains in every cycle in which its macro is not read, and holding L2 requests to a full pair gives it those cycles.

Other rules of the arbiter:

* An index install costs two index cycles. The cycle after its grant admits only line installs and drop passes, because the install writes its way macro at the end of IX.
* A map cache write is held while an unmap is in IX or LA, so that the map cannot choose a way that the unmap clears or cache a page that the unmap has just superseded.
* Only one line install is in the pipeline at a time, because its 128-bit data is held in one register from RQ to TG.
* During the line-tag clearing and while ready is low nothing is granted.

Outcome of an operation
~~~~~~~~~~~~~~~~~~~~~~~

At IX the pending-buffer match, registered in RQ, takes precedence over the cached ways. An operation waits for an index fill when cta_fill reports a fill of its page outstanding, or when neither the pending buffer nor a valid way holds the page. It is answered with zero states when the entry found is unmapped. Otherwise it continues with the group.

At TG a mapped operation waits for a line fill when cta_fill reports a fill of its line outstanding or when neither tag way matches. A waiting operation is written to the pool at the end of TG with its kind (INDEX or LINE), gives back its response slot and its reservations, and replays later as a new operation.

An operation answered with zero states because of a pending unmap also checks busy_line with the unmapped group, and waits behind that fill when one is outstanding. Operations of the same line accepted before the unmap can still be waiting for a line fill of the old group, and they must be answered first.

Responses
~~~~~~~~~

The response register drives l2_rsp. When it is busy, TG responses go into an eight-entry queue behind it, and the register loads from the queue first, so responses leave in TG order. ev_op pulses for every response sent.

Unmaps
~~~~~~

An unmap reads the index set like a lookup and checks the group that it carries. If the pending buffer holds the page, the unmap is accepted only when that entry is mapped to the same group. Otherwise it is accepted when no valid way holds the page, or when the way holding it is mapped to the same group. An entry held as unmapped refuses the unmap with ERROR, because there is no group to return. An accepted unmap clears its way at the end of IX. In LA it reports ures_valid to cta_alloc, starts the unmap engine of cta_fill with um_valid and um_group, and creates a pending entry through uc_valid, uc_page and uc_group.

Line installs and drop passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line install reads the pair's tag word and both banks at LA. At TG it writes nothing when the line is already cached. Otherwise it chooses the victim way, writes the new tag word (valid, clean, LRU pointing at the other way) and pushes the line data into the victim bank's write buffer. A valid and dirty victim is passed to cta_fill on ev_valid, ev_line and ev_data, taken from the bank with the write-buffer bypass. A drop pass reads row {group[5:0], pass} of all four tag slices and clears every way whose tag equals group[11:6], without a write-back. Installs and drops report done_valid one cycle after TG.

cta_index
---------

cta_index holds the four index way macros and the per-set state in flip-flops. A way macro word is {mapped, 0, tag[7:0], group[11:0]} in its low 22 bits. For each of the 256 sets the flip-flops hold valid, mapped and dirty for each way and a 2-bit replacement pointer.

.. list-table:: Set state
   :header-rows: 1

   * - field
     - meaning
   * - valid
     - the way holds an entry. A way is compared only when valid is 1, so clearing valid removes an entry without a macro write.
   * - mapped
     - the entry maps its page to a group. An unmapped entry answers zero states.
   * - dirty
     - a map was written into the way and its carve-out write is not yet acknowledged. A dirty way is never replaced.
   * - pointer
     - the way from which the search for a clean way starts. It moves past the way written by each map or install.

The set state is read in RQ, with the update that the IX operation makes in the same cycle and any dirty clear forwarded, and is registered into IX. The way search picks the lowest invalid way, else the first clean way from the pointer on.

A map cache write costs one index cycle. Its way is chosen in RQ and the macro is written at the end of RQ. The map first clears every valid unmapped way of the set, because one of them may be its own page cached as unmapped, and then writes an invalid way or the clean way found from the pointer. When all four ways are valid, mapped and dirty, the map is not cached and its pending entry answers lookups until its carve-out write is acknowledged. The way number goes back to cta_pending for the later dirty clear.

An index install reads the set in RQ and decides in IX. It writes nothing when a valid way already holds the page or when the pending buffer holds the page. Otherwise it writes the chosen way at the end of IX and marks it valid and clean.

cta_pending
-----------

cta_pending is the pending-write buffer of 32 entries. Each map creates an entry one cycle after its pop, and each accepted unmap creates one in its LA cycle. An entry holds the page, whether it is a map, the group, and the state of its cache write and carve-out write. Every entry stays until the frame-buffer controller acknowledges its carve-out write.

At most one entry per page answers lookups. A new entry supersedes the live entry of its page, and the superseded entry stays only to complete its write. A lookup therefore needs no priority among matches. The query compares the RQ page with all live entries and registers the single match into IX. An entry created in the same cycle is compared separately and takes precedence.

Each entry records the entry that it superseded. An entry issues its carve-out write only after that older entry has left, so at most one write to an index entry is unacknowledged. A map entry also issues its write only after its cache write has been done, so that the acknowledgement always finds the way whose dirty bit it clears. A map entry that an unmap supersedes before its cache write is never cached.

.. list-table:: Entry flow
   :header-rows: 1

   * - event
     - effect
   * - map at the pop
     - entry created with a cache-write request, np_valid to cta_fill
   * - accepted unmap
     - entry created without a cache-write request, np_valid to cta_fill
   * - cache-write grant
     - cached flag and way stored
   * - carve-out write issued
     - iw_valid to cta_fill, value {1, 000, group} for a map and 0 for an unmap
   * - write acknowledged
     - entry leaves, dirty clear to cta_index for a cached map

Unmap entries keep their group, so that zero answers can find a line fill of the unmapped group. pending_room is high while at least three entries are free, which covers a map or unmap already accepted by cta_alloc.

cta_bank
--------

cta_bank is one data-bank slice. There are eight, bank {way, set[1:0]}, each with a 256x128 macro at row set[9:2]. A slice holds a two-entry write buffer of full lines with their rows, loaded through one clock gate per entry.

At TG the slice takes the youngest buffered line of its row in place of the macro data. This bypass covers an entry pushed by the operation one cycle ahead. The slice selects the quad of the access and merges an update under its mask. When the slice belongs to the hit way, the merged line is pushed into the buffer. A line install pushes its fill data instead. The response uses the merged quad, so an update returns the states after the merge.

The oldest buffered line is written to the macro in any cycle in which LA does not read the slice. A reading operation therefore always finds an entry either in the macro or in the buffer.

cta_linetag
-----------

cta_linetag is one line-tag slice. There are four, one for each set[1:0], each with a 256x32 macro at row set[9:2]. A word holds way 0 in bits 7:0 and way 1 in bits 15:8, each as {valid, dirty, tag[5:0]}, and the LRU way in bit 16.

The slice compares both ways at TG, with the same two-entry write buffer and bypass as the bank slices. It writes a new word for these cases only:

.. list-table::
   :header-rows: 1

   * - operation
     - new word
   * - update that hits a clean line
     - hit way marked dirty
   * - line install of a line that is not cached
     - victim way valid and clean with the new tag, LRU set to the other way
   * - drop pass
     - every way with the group's tag cleared

The victim is the invalid way (way 0 first), else the LRU way. Hits never change the LRU bit. During initialization the slice writes zero to every row, one row a cycle.
