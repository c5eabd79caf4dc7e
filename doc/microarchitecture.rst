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

The APB side keeps a synchronized copy of the core reset. An access that starts while it reads the core as in reset ends in the next cycle with PSLVERR and apb_prdata 0, and raises no request. An access that is waiting for its acknowledge when the core goes into reset ends the same way and drops its request. If the core side had already performed the access and its acknowledge reaches the APB side before the reset does, the access ends normally and the reset then clears its effect. The copy is released two pclk edges after the core's own reset ends. At the specified clocks only an access that starts in the first pclk cycle after rst_n rises can still be refused, which is inside the three cycles that the specification allows.

An APB reset clears the APB side only. apb_pready is gated with the synchronized APB reset, so it falls as soon as presetn falls rather than at the next pclk edge. A request cut by the reset falls at the next pclk edge, and at the specified clocks the core side has performed it or dropped it well before the interface leaves reset. After reset the APB side waits four pclk cycles before it raises a request, so that the acknowledge of a cut request has reached its synchronizer. An access that starts in the first cycle after presetn rises is held with apb_pready low and then completes.

These rules rely on two conditions that hold in both modes. rst_n must stay low for at least four pclk cycles, so that the APB side always sees a core reset. The clk period must not exceed the pclk period.

The minimum reset width is what keeps an acknowledge from before a core reset off later accesses. The APB side completes or ends the access in flight and drops req within three pclk edges of rst_n falling, so req is already low when the core side leaves reset. The error acknowledge and the refill wait then change nothing, and they do not make a shorter reset safe. With a shorter reset the two sides can disagree about which request the reset cut, and an acknowledge from before the reset completes the next access without performing it. The bridge carries no request tag against this.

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

Each event input is a one-cycle pulse and counts one event, apart from ev_stray, which carries a count of 0 to 2 in each cycle. ctrl_enable and ctrl_zero change at the same clk edge, so the sequencing logic at the top can take ZERO when it sees ENABLE rise.

cta_sync
--------

cta_sync is the two-stage synchronizer for single control bits. Both stages take the synchronous reset of the receiving domain. The first stage feeds only the second. Never end a scan chain on the first stage, since the first stage must feed nothing but the second.

cta_reset_sync
--------------

cta_reset_sync releases a reset in its own domain. Its two flip-flops are cleared asynchronously by the reset pin and release the output two clock edges after the pin rises. With test_mode at 1 the output follows the pin, so that the tester controls every reset directly. The top holds two instances, u_core_reset on clk and u_apb_reset on pclk.

Synthesis maps both flip-flops to DFFASRHQNx1_ASAP7_75t_L with SETN tied high. The kit has no scan flip-flop with an asynchronous reset, so these four flip-flops and port_stage, the top's copy of the core reset that gates the ready and valid outputs, stay off the scan chains. They are the only flip-flops in the design with an asynchronous reset.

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

Every ready and valid output of the L2, MMU and frame-buffer ports (l2_req_ready, l2_rsp_valid, mmu_req_ready, mmu_rsp_valid, fb_rd_req_valid, fb_rd_rsp_ready, fb_wr_req_valid and fb_wr_rsp_ready) is gated at the top with port_stage, a copy of the core reset that rst_n clears asynchronously and that loads the synchronizer's output at every clk edge. The registers behind them clear only at a clk edge, so the gate is what takes them low as soon as rst_n falls, and at power-up before the first edge. The copy keeps the core reset's fan-out of 18,000 loads off the output paths (gated with the synchronizer itself, mmu_rsp_valid missed its output budget by 294 ps at placement), and releases the outputs one clk edge after the core leaves reset. It adds one AND gate after each output register in both revisions. The units see their own ungated signals, which is harmless because every control register is cleared at the first edge in reset. With test_mode at 1 the gate follows rst_n, which the tester controls.

The enable sequence runs in the core clock domain:

#. The first cycle in which ctrl_enable reads 1 gives the one-cycle pulse init_start, and STATUS.INIT_BUSY is set.
#. cta_alloc loads the free list and cta_lookup clears the line tags. The top waits for both alloc_init_done and lookup_init_done.
#. If CTRL.ZERO was written with ENABLE, the top pulses zero_start and sets STATUS.ZERO_BUSY until cta_fill reports zero_done.
#. The top then sets ready, which is STATUS.READY. l2_req_ready and mmu_req_ready stay low until this point.

The index set state is cleared by the core reset itself, so the index macros need no clearing pass.

cta_lookup
----------

cta_lookup is the lookup pipeline. It contains the request arbiter, the stage registers, the index unit cta_index, four line-tag slices cta_linetag, eight data-bank slices cta_bank, each slice with its write-buffer room count cta_buffer_room, and the response queue. A hit takes five cycles from the request's transfer to l2_rsp_valid.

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
     - four way compares, pending override, unmap decision, index install write, line address {group, line} registered
   * - LA
     - 2
     - tag slice and both data banks of the pair read, busy_line and bq_access queries, unmap results reported, index set state of the IX update written
   * - TG
     - 3
     - tag compare, write-buffer bypass, quad select and merge, gather of the hit way's quad, pool insert, install and drop writes
   * - XB
     - 4
     - response register drives l2_rsp

The plan's separate XB gather cycle is folded into TG, so the response register loads at the end of TG. This keeps the hit latency at five cycles. The gather path runs from the bank macro output through the bypass multiplexer, the quad select and the 2:1 way select to the response register at the L2 pins.

An L2 request enters a two-entry buffer at the pins. l2_req_ready is a register and is high while the buffer will have a free entry at the next edge and no install waits for a late slot (install_wait from cta_fill), so a request that loses arbitration waits in the buffer without a combinational ready path.

Arbitration and admission
~~~~~~~~~~~~~~~~~~~~~~~~~

One request enters IX per cycle. The arbiter grants in this order:

#. a map cache write from cta_pending,
#. a fill request from cta_fill (index install, line install, replay, drop pass),
#. an unmap from cta_alloc,
#. the head of the L2 request buffer.

Map cache writes come first because their way choice sits on the RQ path to the index macros, and a short grant keeps that path inside the cycle. They arrive at most once per map, and a fill request waits behind one only until its grant and for the following cycle, in which the set state of the fill request is read. While a fill request is valid, no L2 request is granted, so fill returns win over new work. An unmap is granted behind a valid fill request only in its turn. The turn is the cycle after one in which both were valid and the fill request was not granted, and it is never given in two cycles in a row. A replay can wait in the fill request port for a response slot for as long as the L2 holds l2_rsp_ready low, and the turn keeps the unmap's response within its bound meanwhile.

A map cache write, an index install and a replay are granted only from their second cycle on their port, because cta_index reads their set state in the cycle before the grant. Line installs, drop passes, unmaps and L2 requests need no such cycle.

An L2 operation or a replay is admitted only when all of the following hold:

* for a new L2 operation, the free pool slots reported by cta_fill exceed the new operations in IX, LA and TG plus the pool inserts of the last two cycles,
* a response slot is free (the output register and the eight queue entries are counted as nine credits),
* for an update, both bank slices of the pair access[4:3] and the pair's tag slice will have a free write-buffer entry when the update reaches TG,
* for a lookup, neither bank slice of the pair has a full write buffer.

A replay keeps its pool slot until its completion at TG and re-inserts into that slot when it has to wait again, so a replay needs no free slot. Counting replays against the free slots would deadlock a full pool.

An admitted update reserves one entry in both bank slices of its pair and in the pair's tag slice, because the way that it writes, and whether it dirties the tag word, are known only at TG. At TG the reservation becomes a buffer entry in the slice that is written and is released in the others. A line install reserves the same way, and a drop pass reserves one entry in every tag slice. Because every buffer entry that TG can need is accounted for at RQ, nothing stalls after RQ. A buffer drains in every cycle in which its macro is not read, and holding L2 requests to a full pair gives it those cycles. How a slice counts its room is described under cta_bank.

Other rules of the arbiter:

* An index install costs two index cycles. The cycle after its grant admits only line installs and drop passes, because the install writes its way macro at the end of IX.
* A map cache write or an index install is held while an unmap is in IX or LA. The unmap's pending entry exists only from the end of its LA cycle, so an index install queried earlier would cache the old entry after the unmap has checked the cache, and a map could choose the way that the unmap clears.
* Only one line install is in the pipeline at a time, because its 128-bit data is held in one register from RQ to TG.
* During the line-tag clearing and while ready is low nothing is granted.

Outcome of an operation
~~~~~~~~~~~~~~~~~~~~~~~

At IX the pending-buffer match, registered in RQ, takes precedence over the cached ways. An operation waits for an index fill when cta_fill reports a fill of its page outstanding, or when neither the pending buffer nor a valid way holds the page. It is answered with zero states when the entry found is unmapped. Otherwise it continues with the group.

At TG a mapped operation waits for a line fill when cta_fill reports a fill of its line outstanding or when neither tag way matches. A waiting operation is written to the pool at the end of TG with its kind (INDEX or LINE), gives back its response slot and its reservations, and replays later as a new operation.

An unmap clears its way at the end of IX, while its pending entry exists only from the end of its LA cycle. The operation directly behind an unmap of its page therefore takes the unmap's result from LA instead of the pending query. Without this it would miss the index and could be answered after a later operation of the same line.

An operation answered with zero states because of a pending unmap also checks busy_line with the unmapped group, and waits behind that fill when one is outstanding. Operations of the same line accepted before the unmap can still be waiting for a line fill of the old group, and they must be answered first.

The line query finds only the older waiters of the operation's own line address. An older operation of the same page and line can also wait on the line of the page's earlier group, wait as an index waiter of the page, or be a replay that has left the pool and not yet reached RQ. bq_access asks the pool for such a waiter (Busy answers). The one operation that the query cannot see is the operation one stage ahead, which reaches the pool two cycles later. cta_lookup compares its access in LA and notes at TG whether it went to the pool and whether it waits on the same line address. Ahead of a replay, only another replay can be older, because every new operation in the pipeline was accepted after the replay's slot was taken.

At TG an operation that has an older waiter of its access is never answered. When every such waiter is on its own line address, it waits for that line like any miss, and the line's fill replays them in age order. Otherwise it waits as an index waiter of its page, also when it misses its line, so that its replay finds the older waiter through the page query, or replays behind it after the index install moves the line waiters of the page. An operation that an unmapped index entry answers with zero states takes its line address from that entry, so a busy answer of its line query also holds it.

Responses
~~~~~~~~~

The response register drives l2_rsp. When it is busy, TG responses go into an eight-entry queue behind it, and the register loads from the queue first, so responses leave in TG order. The free tail entry of the queue is loaded in every cycle while the queue has room, and only the tail pointer follows the push. ev_op pulses for every response sent.

Unmaps
~~~~~~

An unmap reads the index set like a lookup and checks the group that it carries. If the pending buffer holds the page, the unmap is accepted only when that entry is mapped to the same group. Otherwise it is accepted when no valid way holds the page, or when the way holding it is mapped to the same group. An entry held as unmapped refuses the unmap with ERROR, because there is no group to return. An accepted unmap clears its way at the end of IX. In LA it reports ures_valid to cta_alloc, starts the unmap engine of cta_fill with um_valid and um_group, and creates a pending entry through uc_valid, uc_page and uc_group.

Line installs and drop passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line install reads the pair's tag word and both banks at LA. At TG it writes nothing when the line is already cached. Otherwise it chooses the victim way, writes the new tag word (valid, clean, LRU pointing at the other way) and pushes the line data into the victim bank's write buffer. A valid and dirty victim is passed to cta_fill on ev_valid, ev_line and ev_data, taken from the bank with the write-buffer bypass. A drop pass reads row {group[5:0], pass} of all four tag slices and clears every way whose tag equals group[11:6], without a write-back. Installs, drop passes and replays report done_valid one cycle after TG, with done_kind and the entry field of the request (for an install its late slot, 24 + k). A replay that has to wait again reports its completion in the same cycle as its pool insert.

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

The set state has two read ports. Each is a 256:1 selection addressed from registers, so that no grant decision reaches it. The direct port reads, in RQ, the set of the head of the L2 request buffer, or of the unmap while cta_alloc presents one. The early port reads the set of the map on the pending port, else of the fill request, one cycle ahead of the grant into a copy. The fill queue registers its request's set (fq_set) as it loads the request, so the early set select passes one 2:1 choice before the 256 sets. At the end of RQ the state of the granted request is registered into IX from the direct read or from the copy. The choice follows from registers, because an L2 request or an unmap is granted only while no fill request is valid or in the unmap's turn, and a map or a fill request only with its copy.

Each read takes the writes that land at the end of its cycle, which are the registered map write, the held update of the LA cycle and the dirty clear. The update that the operation ahead makes in IX is not forwarded in RQ, because it depends on the way compares. Instead, when that operation has read the same set, IX uses the held update, which holds it by then, in place of the registered read. The copy is brought up to date in the same way in its grant cycle, from the held update and from a map write registered in its load cycle. The way search picks the lowest invalid way, else the first clean way from the pointer on.

A map cache write costs one index cycle. Its way is chosen in RQ from the copy, with the dirty clear of the grant cycle applied on top, and the macro is written at the end of RQ. An IX update never meets a map grant, because the arbiter holds a map behind an unmap and after an index install. The map first clears every valid unmapped way of the set, because one of them may be its own page cached as unmapped, and then writes an invalid way or the clean way found from the pointer. When all four ways are valid, mapped and dirty, the map is not cached and its pending entry answers lookups until its carve-out write is acknowledged. The way number goes back to cta_pending for the later dirty clear.

An index install reads the set in RQ and decides in IX. It writes nothing when a valid way already holds the page or when the pending buffer holds the page. Otherwise it writes the chosen way at the end of IX and marks it valid and clean.

The set flip-flops have three write ports: the map write, registered for one cycle after RQ, the update of an install or an unmap, held for one cycle after IX and written at the end of LA, and the dirty clear. The map and LA ports drive the sets from two registered one-hot halves of their set (16 lines each), and the dirty clear from the decoded halves of its registered set. A set's enable is therefore one gate from registers, and neither the way compares nor the way choice reaches the 256 sets. A map write and a held update of one set can meet. The copy of the map already contains that update, so the map's values take precedence. A dirty clear that meets either is applied on top, and a dirty clear that meets a held update is also applied when it is held.

cta_pending
-----------

cta_pending is the pending-write buffer of 32 entries. Each map creates an entry one cycle after its pop, and each accepted unmap creates one in its LA cycle. An entry holds the page, whether it is a map, the group, and the state of its cache write and carve-out write. Every entry stays until the frame-buffer controller acknowledges its carve-out write.

At most one entry per page answers lookups. A new entry supersedes the live entry of its page, and the superseded entry stays only to complete its write. A lookup therefore needs no priority among matches. The query compares the RQ page with all live entries and registers the single match into IX. An entry created in the same cycle is compared separately and takes precedence.

A map entry that waits for its cache write is chosen for the pending port and held there for one cycle before pp_valid rises. The choice leaves out only the held entry, so it starts from registers. A held entry that an unmap supersedes is withdrawn, either in the cycle of the unmap, by a compare with the held page, or in the next cycle, when its cache-write request is gone. The carve-out write of an entry is chosen only among entries without a cache-write request, which also leaves out the entry granted in the same cycle.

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

cta_bank is one data-bank slice. There are eight, bank {way, set[1:0]}, each with a 256x128 macro at row set[9:2]. A slice holds a three-entry write buffer of full lines with their rows, loaded through one clock gate per entry.

At TG the slice takes the youngest buffered line of its row in place of the macro data. This bypass covers an entry pushed by the operation one cycle ahead. The entry is chosen while LA reads the slice and is registered, so that TG selects the line with a registered select. The choice counts the line that the TG operation of the same cycle pushes, and no entry drains in a cycle in which LA reads the slice.

The slice selects the quad of the access and merges an update under its mask. When the slice belongs to the hit way, the merged line is pushed into the buffer. A line install pushes its fill data instead. The response uses the merged quad, so an update returns the states after the merge.

The oldest buffered line is written to the macro in any cycle in which LA does not read the slice. A reading operation therefore always finds an entry either in the macro or in the buffer.

Room is counted by cta_buffer_room, which cta_linetag shares. It counts the buffered entries and the reservations of the operations in LA and TG as used. An operation granted in RQ pushes at the end of its TG cycle, three cycles later. Before then the oldest entry drains in the grant cycle unless LA reads the slice, and in the next cycle unless the operation in IX reads it. It never drains in the granted operation's own LA cycle. Room is given when the used count, with the reservation in IX and less those certain drains, stays below the depth. The grant reaches only two one-bit registers per slice, which hold whether the granted request reserves an entry and whether it reads the slice in LA. A request counts as reading when it is an operation or a line install of the pair, whatever its outcome, or a drop pass for a tag slice, so the drains counted on always happen. Three registered flags give the answer for each kind of request that can be in IX (reserving, reading without reserving, neither), so room is a choice among registers. The flags for the next cycle are worked out without the TG push and with it, and the push, which comes late from the tag compare, selects one result.

Updates that stall here are mostly runs of updates to one pair. Their way is not known at RQ, so each of them is counted against both bank slices of the pair.

cta_linetag
-----------

cta_linetag is one line-tag slice. There are four, one for each set[1:0], each with a 256x32 macro at row set[9:2]. A word holds way 0 in bits 7:0 and way 1 in bits 15:8, each as {valid, dirty, tag[5:0]}, and the LRU way in bit 16.

The slice compares both ways at TG, with the same three-entry write buffer, bypass and room count as the bank slices. It writes a new word for these cases only:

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

cta_fill, cta_pool, cta_evict, cta_unmap and cta_fb_write
---------------------------------------------------------

cta_fill is the fill and evict engine. It holds the fill table of FILL_ENTRIES entries, eight late slots and the frame-buffer read channel, and it contains four sub-units: the waiting pool cta_pool, the evict buffer cta_evict, the unmap engine cta_unmap and the write channel cta_fb_write. Every size in cta_fill apart from the late slots follows FILL_ENTRIES. Read ids are entry numbers. A pool slot links to a fill entry by its number and to late slot k as 24 + k, so FILL_ENTRIES must not exceed 24.

Fill table
~~~~~~~~~~

An entry fetches one index word or one tag line. It holds its kind (INDEX or LINE), its address (the page, or the line address {group, line}), a 128-bit line buffer loaded through one clock gate per entry, and for an index fill an override value. The index word of page p is read at BASE + p[15:3], and the line at BASE + 8192 + {group, line}.

.. list-table:: Entry states
   :header-rows: 1

   * - state
     - meaning
   * - FREE
     - unused
   * - WAIT_EVICT
     - a line fill waits for the acknowledgement of an eviction of its line, or an index fill for the acknowledgement of an index write to its page
   * - ISSUE
     - ready to send its read
   * - READ
     - read sent with id = entry number, waiting for the response
   * - READY
     - data in the buffer, waiting for the fill request port
   * - SEND
     - install loaded into the fill request port, which holds it with the buffer's data until the grant

When the install leaves for the port, the entry's kind and address pass to a free late slot, which carries the rest of the fill. The entry is free again in the cycle after the grant, so its read id and line buffer are held only as long as the data is needed. An install is loaded only while a late slot is free. While the chosen install finds none free, the registered flag install_wait holds l2_req_ready low, so that no new operation joins a replaying late slot. A returning replay joins one only behind an older waiter, so the slots then drain and the install gets a slot within a bounded time.

.. list-table:: Late slot states
   :header-rows: 1

   * - state
     - meaning
   * - FREE
     - unused
   * - INSTALL
     - install sent, waiting for done_valid at TG. The install carries 24 + k as its entry, and done_entry returns it. A skipped install stays here for one cycle, until its waiters have moved to the slot.
   * - REPLAY
     - its waiting operations are replayed
   * - DRAIN
     - four cycles without waiters, then FREE. An operation that a busy answer of the slot sent to the pool can still link to it here.

Besides the carve-out round trip, a fill holds its entry for 9 cycles when nothing contends: 1 in FREE, 3 in ISSUE, 1 more in READ, 2 in READY and 2 in SEND. A late slot is held for about 18 cycles with one waiter (5 in INSTALL, 9 in REPLAY and 4 in DRAIN), outside the entry's turn. With a 400-cycle round trip an entry's turn is therefore 409 cycles, so 16 entries complete about 235 fills in 6,000 cycles (one every 25.6 cycles) and 24 entries about 352. One or two late slots are therefore busy on average, and eight leave room for fills with several waiters and for reads that return together.

A READY entry sends INDEX_INSTALL or LINE_INSTALL through the fill request port. A round-robin pointer chooses among the READY entries and moves only when an install leaves, so every READY entry waits for at most FILL_ENTRIES - 1 other installs. The index value is the override when there is one, else the page's 16 bits of the word. A line fill of a group that is being unmapped is not installed. A line fill that is allocated while its group is being unmapped is marked unread, because it never reads and its buffer still holds an earlier fill's data. An unread entry is never installed, even when the group has been pushed back to the pool before the entry reaches READY. Its entry goes from READY straight to FREE, and its late slot goes to REPLAY as soon as the waiters have moved to it, so that they still replay and find the page unmapped. A line install is sent only while the evict buffer has a free slot for every line install already in the pipeline.

The fill request port is loaded only while it is empty, so fq_ready reaches nothing but the valid flag and one request leaves every other cycle at most. Replays take turns with the other requests. After an install or a drop pass, a waiting replay is loaded next, and after a replay, a waiting drop pass or install. A late slot is freed only after its waiters have replayed, so replays must not wait behind a burst of installs. Drop passes go ahead of installs, because installs and replays alone can keep the port busy for as long as misses continue, and the unmaps behind the drop passes would then stall. Read requests are loaded only while the read port is empty, the lowest ISSUE entry first, so one leaves every third cycle at most. The read address is formed with a carry-select adder, like the write addresses.

Waiting pool and replay order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pool holds 32 waiting operations. A slot holds the operation, its kind and line group, a link to a fill entry or a late slot, and its age. The operation and group are loaded through one clock gate per slot. Ages are kept as an age matrix in which each slot holds its own full row: bit j of slot i's row is 1 when slot j is older than slot i, so the two rows of a pair hold complementary bits. A new slot sets its row and clears its bit in every other row. Every age comparison is made in the row of the slot that it concerns, and only slot numbers and masks are broadcast to the rows. An earlier form kept each pair once (496 bits), so that each bit was read by two rows and the rows crossed in one place: global routing of that layout kept 739 overflow, most of it over the matrix (run grt-a-1). A form with a 5-bit rank per slot routed its comparisons locally but added a rank comparator to the busy queries and a five-level comparison tree to the replay choice, and placed 0.23 ns short (place-a-8).

In this section both fill entries and late slots are called entries. A fill entry is open from its allocation until its install leaves, a late slot is open in INSTALL, and a late slot in REPLAY or DRAIN is replaying. An insert from the pipeline links to a matching entry that is open. Without one, a new operation links to a matching entry that is replaying, and otherwise the insert stays unlinked. A returning replay links to a replaying entry only when that entry has a waiter older than itself. A replay without one has missed, and linking it could pass operations back and forth between two replaying entries of one address without a new fill. A round-robin pointer visits the unlinked slots one a cycle. The visited slot's kind and address are registered, and the slot is served in a later cycle without an insert, provided it is still unlinked. The served slot links to a matching open entry, or takes a free fill entry. All unlinked slots with the same kind and address link to the new entry in the same cycle. The insert and the served slot are compared with the entries by separate comparators, so neither comparison waits for the other's choice. A second fill of a line or page that is already cached is harmless, because the pipeline writes nothing for such an install.

When an install leaves, the pool moves the links of its fill entry to the install's late slot in the next cycle, one 5-bit compare per slot against registered values. The move therefore also takes the inserts and served slots that linked to the fill entry in the cycle of the install, and no replay can start before it, because the fill entry never replays. The late slot is open from the cycle after the install leaves, also when the install is skipped, so that it answers busy for the waiters that it does not yet hold. The slot of a skipped install goes to REPLAY in the cycle after the move.

When an index install of page p is sent, every waiting line-kind operation of page p that is not in the pipeline is linked to the late slot of that install, becomes an index waiter of the page and keeps its age. Such an operation was sent to a line fill under the page's earlier entry. Replayed behind the install, it stays ahead of the younger operations of its line even when the page was unmapped meanwhile.

Each cycle the pool selects, among the slots whose late slot is in REPLAY, the oldest one, the candidate whose row holds no other candidate, and registers the choice. A choice made in the cycle of a replay's take can name the slot just taken, so it is marked invalid. The fill request port is full in the next cycle anyway, so this costs no replay. The selected operation is sent as a REPLAY whose fq_entry is its slot number. The slot stays allocated while the replay is in the pipeline. When the pipeline reports the replay's completion (done_kind 2), the slot is freed, or, if the replay is inserted again in the same cycle, it takes the new link in the same slot and keeps its age. An operation that misses again therefore stays ahead of the younger operations of its line. A queue of four slot numbers follows the replays in pipeline order. Each queue entry also keeps the replay's link and the set of slots older than it, taken when the replay leaves, because a slot in flight cannot be relinked. The queue shifts toward its head, and the head's slot and entry are held one-hot, so a completion uses them without decoding a pointer. A slot inserted later is younger than every replay and is removed from the older sets as it is inserted. The lowest free slot is registered one cycle ahead from the slot valid bits as they will be written. pool_free counts free slots after the inserts and completions of the current cycle.

Busy answers
~~~~~~~~~~~~

bq_page_busy and bq_line_busy tell the pipeline that an operation must wait behind earlier operations of its page or line. An entry of the matching kind and address answers busy while it is open. A late slot in REPLAY answers busy only for a waiter that is older than the asking operation. A new L2 operation is younger than every waiter. A replay names its slot in the skip-entry field, and the pool compares ages with that slot, leaving out the replays that entered the pipeline ahead of it. Unlinked slots of the same address answer the same way. The insert of the current cycle counts for a new operation, and for a replay when it is a returning replay older than the asking one. An index entry that is replaying does not hold back a replay, because the replay passed the index before that entry's waiters.

The age comparisons of the line query are registered one cycle ahead. cta_lookup gives the replay flag and slot of the operation in IX on bq_line_skip and bq_line_skip_entry, one cycle before its line address arrives on bq_line from LA. The pool registers which slots are older than that replay and which replays are ahead of it in flight. A slot inserted in the same cycle is left out of the older set, because a new slot is younger than every replay, and a replay that completes in the same cycle is left out of the replays ahead. In the query cycle only the address compares and the link matches remain before bq_line_busy.

The access query (bq_access and bq_access_busy) is made in LA with the line query's age masks. It finds a valid slot of the same page and line that the line query does not cover: an index waiter, or a line waiter of another line address. Slots in flight count, apart from those ahead of a querying replay and the replay that completes in the cycle, which counts through the insert if it waits again. The insert of the current cycle counts under the same age rule as in the line query.

The answers cover what has reached cta_fill. An operation that the pipeline will insert in a later cycle, from TG, is noted by cta_lookup itself.

Index fills and pending entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An index fill must not install a value that an index write is about to replace. Three rules ensure this:

* A new pending entry of the page (np_valid) sets the override of every index fill of the page.
* An index write of the page that is handed to the write channel while the fill is out also sets the override.
* A new index fill waits in WAIT_EVICT while an index write to its page is unacknowledged. cta_fb_write keeps the page of each outstanding index write by its tag.

A read issued after the acknowledgement sees the written value, and the pipeline writes nothing while the pending buffer still holds the page.

Evict buffer
~~~~~~~~~~~~

cta_evict holds four dirty victims from line installs, each with its line address and 128-bit data behind one clock gate per slot. A victim is written to BASE + 8192 + its line with a full strobe and leaves at its acknowledgement. The lowest slot waiting to be written and its line are registered from the next slot states, so the write channel starts its address from flip-flops. The evict buffer never answers lookups. A line fill of a line that is in the evict buffer waits in WAIT_EVICT until that slot is acknowledged, so its read sees the written data. The slot's data stays in place until the acknowledgement. The write channel reads it as it takes the write and drives fb_wr_req_data from a register loaded with the head of its queue, from a register copy of the queue's tail or from the new write, so the port comes straight from a flip-flop.

Unmap engine
~~~~~~~~~~~~

cta_unmap takes the group of each accepted unmap (um_valid) into a queue of 16 slots and works through every slot in order:

#. It sends four drop passes (fq_kind DROP, pass 0 to 3) and waits for their completions. Each pass clears the group's lines {pass, 0..3} in all four tag slices.
#. It waits until no eviction of the group's lines is unacknowledged and no line fill of the group is waiting, issuing or reading. This check is registered. A victim of the group that arrives in the cycle of the check counts as unacknowledged, and the check is not used in the first cycle of a new group.
#. It writes the 16 lines of the group as zero with one write id and waits for all 16 acknowledgements.
#. It pushes the group to cta_alloc once no line fill of the group is still uninstalled.

Line fills of the group that return meanwhile are discarded at the install, their waiters still replay. A line fill of the group allocated while the unmap is in the queue sends no read. um_room is high while a slot is free.

Write channel and write ids
~~~~~~~~~~~~~~~~~~~~~~~~~~~

cta_fb_write chooses one write a cycle in this order: zeroing at enable, evictions, unmap zero lines, index writes from cta_pending. It loads a two-entry output queue and loads only while the second entry is free, so fb_wr_req_ready reaches only the queue. Each source's address is formed with its own carry-select adder before the choice, so the choice only selects among finished addresses. Write ids are split by source, and an id is freed only by its owner at its last acknowledgement.

.. list-table:: Write ids
   :header-rows: 1

   * - id
     - source
     - outstanding until
   * - 0 to 31
     - index write, id = pending tag
     - its acknowledgement, reported on iw_ack_valid
   * - 32 to 35
     - evict slot 0 to 3
     - its acknowledgement
   * - 64 to 79
     - unmap slot 0 to 15, 16 zero-line writes
     - the 16th acknowledgement
   * - 64 to 95
     - zeroing at enable, 16 writes each, in turn
     - the 16th acknowledgement

Ids 64 to 95 count their unacknowledged writes in five-bit counters. Enable zeroing and unmaps never overlap, because unmaps need READY. The write response is registered before it is decoded.

Zeroing at enable
~~~~~~~~~~~~~~~~~

zero_start makes cta_fb_write write zero with a full strobe to BASE + 0 to BASE + 73,727, one word a cycle while the channel accepts. Every run of 16 words shares one id, and a run starts only when its id is free. zero_busy is high until every write is acknowledged, and zero_done then stays high until the next core reset. With 32 ids of 16 writes, 512 writes can be outstanding, which covers a 400-cycle round trip.

Stray responses
~~~~~~~~~~~~~~~

A read response whose entry is not in READ, and a write response whose id is not outstanding, is dropped. The strays of both channels in one cycle are added and registered as ev_stray, a count of 0 to 2, so ERR_STRAY counts every one of them. fb_rd_rsp_ready and fb_wr_rsp_ready are high from the first cycle after core reset.

cta_alloc
---------

cta_alloc serves the MMU port and owns the free-list stack. It takes one request at a time and answers in request order from a response register. mmu_req_ready is high while the block is ready, no request is open, the response register is empty, cta_pending has room and the unmap engine has a free slot. A map's response is valid one cycle after its transfer when the head registers hold a group.

Free-list stack
~~~~~~~~~~~~~~~

The stack holds every free group. Its lower part lives in four cta_sram_256x64 macros as words of four 16-bit slots, word w in macro w[1:0] at row w[9:2]. Its top part lives in sixteen head registers indexed by the stack position modulo 16.

.. list-table:: Stack counters
   :header-rows: 1

   * - counter
     - meaning
   * - sp
     - groups on the stack, 0 to 4,096, read as FREE
   * - mem_words
     - whole words in the macros, 0 to 1,024
   * - head_count
     - groups in the head registers, sp - 4 mem_words, 0 to 16

A pop takes head[sp - 1] and a push writes head[sp]. When fewer than eight groups are in the head, the word below is read into the head block that it maps to, and when twelve or more are in the head, the lowest head word is written back. Reads and write-backs use whole words, so the macros need no byte strobe. Pushes are accepted while fewer than twelve groups are in the head and no map is open.

Initialization
~~~~~~~~~~~~~~

init_start writes all four macros in parallel, row r of macro m holding slots ~{r, m, 0} to ~{r, m, 3}, which takes 256 cycles. Stack position p then holds group 4,095 - p, and sp is set to 4,096, so pops after enable return 0, 1, 2 and so on. alloc_init_done stays high until the next core reset.

Pop loop and quota check
~~~~~~~~~~~~~~~~~~~~~~~~

The map decision closes in one cycle: the pool test (mem_words and head_count not zero), in revision B the quota test, the stack update, the usage increment and map_valid to cta_pending. Two maps can therefore never take the same group. A map with an empty pool is refused with UNCOMPRESSED. A map that finds the pool not empty but the head empty waits for the refill.

In revision B (define CTA_QUOTA) cta_alloc keeps a 13-bit usage counter for each of the 16 contexts and reads the shares from cta_regs on share_flat. A map is refused with UNCOMPRESSED when usage[context] is not below share[context]. An accepted unmap decrements the usage of the context that it names, never below zero.

An unmap is sent to cta_lookup on ur_valid and answered when ures_valid returns, with the request's group and status OK or ERROR. A reserved op is answered with ERROR at once.
