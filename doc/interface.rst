Fillet-CTA interface specification
==================================

Fillet-CTA allocates compression tags for one memory partition. It maps 64 KB pages to tag groups, answers the L2 slice's lookups and state updates for each 512-byte access, and keeps its index and tag lines in a carve-out of frame-buffer memory that it caches on chip. This document states what you see at the block's ports and registers. It is complete enough to verify the block from. Revision A is the base. Revision B adds per-context quotas and differs only where this document says so.

Terms
-----

A *page* is a 64 KB compressible page, named by a 16-bit partition-local page number. A *group* is one of 4,096 tag groups, each of 16 *lines* of 128 bits. A line holds 32 *sector states* of 4 bits, one per 128-byte sector, so a line covers 4 KB and a group covers the page. An *access* is one of the 128 aligned 512-byte parts of a page and covers four sectors. The *pool* is the set of groups that no page owns.

.. list-table:: Address fields
   :header-rows: 1

   * - name
     - bits
     - meaning
   * - page
     - 16
     - page number
   * - access
     - 7
     - 512-byte access within the page
   * - line
     - 4
     - access[6:3], the line of the page's group
   * - quad
     - 3
     - access[2:0], selects bits [16*quad+15:16*quad] of the line
   * - group
     - 12
     - tag group

Sector state k of an access (k = 0 to 3) is line bits [16*quad+4*k+3:16*quad+4*k]. A state of 0 means uncompressed. The block never interprets a non-zero state.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - clk
     - in
     - core clock, 1.25 ns
   * - rst_n
     - in
     - core reset, active low, asynchronous assertion
   * - pclk
     - in
     - APB clock, 10 ns, asynchronous to clk
   * - presetn
     - in
     - APB reset, active low, asynchronous assertion

Every port except the APB port is synchronous to clk. Each reset is released inside the block through a two-stage synchronizer of its own clock, so the logic behind a reset leaves reset two or three edges of its clock after the reset pin rises.

Handshakes
----------

Every port but APB uses valid and ready. A transfer takes place at a rising edge of clk at which both are high. The sender must hold valid and the data stable until the transfer. The block holds its own valid outputs and data the same way, and its outputs never depend combinationally on an input of the same port. While the block is in core reset, and for one clk edge after the logic leaves it, every ready output and every valid output is low.

L2 port
-------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - l2_req_valid, l2_req_ready
     - in, out
     - 1
   * - l2_req_data
     - in
     - 64
   * - l2_rsp_valid, l2_rsp_ready
     - out, in
     - 1
   * - l2_rsp_data
     - out
     - 24

.. list-table:: l2_req_data
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - id
     - returned unchanged in the response
   * - 23:8
     - page
     -
   * - 30:24
     - access
     -
   * - 31
     - update
     - 0 for a lookup, 1 for a state update
   * - 47:32
     - states
     - new sector states of an update, sector k in bits [4*k+3:4*k]
   * - 51:48
     - mask
     - an update writes sector k only where mask[k] is 1
   * - 63:52
     - reserved
     - ignored

.. list-table:: l2_rsp_data
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - id
     - the request's id
   * - 23:8
     - states
     - sector k in bits [4*k+3:4*k]

Every accepted operation gets exactly one response. A lookup returns the access's four sector states. An update merges its states into the line under its mask and returns the four states after the merge. An operation that takes effect while its page is not mapped returns zero states, and an update then changes nothing.

The block does not interpret the id. Responses to operations on the same line, that is the same page and access[6:3], return in the order in which the operations were accepted, and each reflects every earlier accepted operation on that line. Responses to operations on different lines may return in any order. The order holds among the operations accepted between two successive unmap responses of the page, whether the page is mapped or not and whichever mapping they take effect in. An operation accepted before an unmap's response is not ordered against one accepted after it.

A hit on an uncontended block returns its response five edges after the request's transfer. In other words, if the request transfers at edge n, l2_rsp_valid is first sampled high at edge n+5. The block accepts one operation per cycle when the operations hit, the response port is not stalled, no MMU work or fill is in progress and the updates among them are spread over the line cache's four bank pairs, chosen by access[4:3]. An update reads its line's bank and later writes it, so updates that all fall in one bank are accepted at one every two cycles. l2_req_ready can fall at any time, for example when the waiting pool, the response queue or a bank's write buffer is full, or while the block is not ready (STATUS.READY is 0).

MMU port
--------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - mmu_req_valid, mmu_req_ready
     - in, out
     - 1
   * - mmu_req_data
     - in
     - 48
   * - mmu_rsp_valid, mmu_rsp_ready
     - out, in
     - 1
   * - mmu_rsp_data
     - out
     - 16

.. list-table:: mmu_req_data
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - page
     -
   * - 27:16
     - group
     - the page's group, for an unmap
   * - 31:28
     - context
     - the requesting context; revision A ignores it
   * - 33:32
     - op
     - 1 map, 2 unmap, 0 and 3 reserved
   * - 47:34
     - reserved
     - ignored

.. list-table:: mmu_rsp_data
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - group
     - the group given by a map, the request's group for an unmap, 0 otherwise
   * - 15:12
     - status
     - 0 OK, 1 UNCOMPRESSED, 2 ERROR

Each request gets exactly one response, in request order.

A *map* takes a group from the pool and records the page as mapped to it, with status OK. If the pool is empty the map is refused with status UNCOMPRESSED and changes nothing. In revision B a map is also refused with UNCOMPRESSED when its context's usage has reached its share (see `Per-context quotas`_). The MMU must map only pages that are not mapped, and unmap only pages that are mapped. After core reset and enable, maps with no unmap in between receive groups 0, 1, 2 and so on in order. After an unmap, the group that a map receives is not otherwise specified, but it is never a group that a page owns.

An *unmap* records the page as not mapped and returns its group to the pool, with status OK. If the block holds the page's entry (cached or still being written) and that entry names a different group, the unmap is refused with status ERROR, changes nothing and increments ERR_UNMAP. The MMU must send back the group that the page was given. A reserved op is answered with ERROR and changes nothing.

After an unmap, the block drops the group's cached lines without writing them back, writes all 16 of its lines in the carve-out as zero and waits for those writes to be acknowledged. A dirty line of the group that is evicted before the drop is written back, and its zero-line write follows that write's acknowledgement. The group then returns to the pool, and FREE counts it, at some point after those acknowledgements. A group taken from the pool therefore always reads as all zero states.

With mmu_rsp_ready high, the response to a request follows its transfer within 64 cycles. mmu_req_ready is low while the block is not ready, while the pending-write buffer is full, and while 16 unmaps are in progress, each from its acceptance until its group is back in the pool.

Frame-buffer read channel
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - fb_rd_req_valid, fb_rd_req_ready
     - out, in
     - 1
   * - fb_rd_req_addr
     - out
     - 28
   * - fb_rd_req_id
     - out
     - 5
   * - fb_rd_rsp_valid, fb_rd_rsp_ready
     - in, out
     - 1
   * - fb_rd_rsp_data
     - in
     - 128
   * - fb_rd_rsp_id
     - in
     - 5

Each read request asks for one 16-byte word at a word address. The controller answers each read with one response that carries the request's id, in any order. Byte i of a word is data bits [8*i+7:8*i]. Read ids name fill-table entries, 0 to FILL_ENTRIES-1, and no id is reused before its response. fb_rd_rsp_ready is high whenever the block is out of core reset. A response whose id has no read outstanding is dropped and increments ERR_STRAY.

Frame-buffer write channel
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - fb_wr_req_valid, fb_wr_req_ready
     - out, in
     - 1
   * - fb_wr_req_addr
     - out
     - 28
   * - fb_wr_req_data
     - out
     - 128
   * - fb_wr_req_strb
     - out
     - 16
   * - fb_wr_req_id
     - out
     - 7
   * - fb_wr_rsp_valid, fb_wr_rsp_ready
     - in, out
     - 1
   * - fb_wr_rsp_id
     - in
     - 7

Each write request writes the bytes of one word whose strobe bits are 1. The controller answers each write with one response carrying the request's id, in any order. A write response means that every read issued after it sees the data. A read issued earlier may see the old or the new data.

A write id is outstanding from its first request until the responses to all of its requests have returned, and is never reused while outstanding. Writes share an id in two cases only: the 16 zero-line writes of one unmap, and each run of 16 consecutive zeroing writes at enable. fb_wr_rsp_ready is high whenever the block is out of core reset. A response whose id is not outstanding is dropped and increments ERR_STRAY.

Carve-out layout
----------------

The carve-out is 73,728 words (1.18 MB) from the word address in BASE. The block reads and writes nothing outside it. BASE plus 73,728 must not exceed 2^28.

.. list-table::
   :header-rows: 1

   * - word address
     - content
   * - BASE + page[15:3]
     - index word: the entry of page p in bits [16*p[2:0]+15:16*p[2:0]]
   * - BASE + 8192 + 16*group + line
     - tag line: sector state s of the line in bits [4*s+3:4*s]

An index entry is {valid, 3'b000, group}: bit 15 is 1 when the page is mapped and bits 11:0 hold its group. An unmap writes the entry as 0. The block writes one entry at a time with a strobe of its two bytes. It writes lines whole.

The block writes every map and unmap through to the carve-out. At most one write to an index entry is unacknowledged at a time. A dirty line is written back when it leaves the line cache. A line fill of a line waits while a write of that line is unacknowledged. After the block is idle for 1,000 cycles with every write acknowledged, the carve-out holds the mapping of every page, and the states of every line that is not cached dirty.

Before enable the carve-out must read as zero, either because software has zeroed it or because CTRL.ZERO is set with CTRL.ENABLE. The same holds after every core reset, because a core reset drops every mapping and the carve-out would otherwise still name old groups.

APB port
--------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
   * - apb_paddr
     - in
     - 12
   * - apb_pwdata
     - in
     - 32
   * - apb_prdata
     - out
     - 32
   * - apb_pready, apb_pslverr
     - out
     - 1

The port follows AMBA APB with wait states. apb_paddr[1:0] is ignored. Every register lives in the core clock domain, so an access takes about eight pclk cycles while the core runs. A read of an address outside the register map returns 0 with apb_pslverr high. A write to a read-only field, or to an address outside the map, changes nothing, and the latter also ends with apb_pslverr high.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - see fields
     - [31:16] 0x4354, [15:8] FILL_ENTRIES, [7:0] revision, 1 for A and 2 for B
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE, [1] ZERO
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] READY, [1] INIT_BUSY, [2] ZERO_BUSY
   * - 0x00C
     - BASE
     - RW
     - 0
     - [27:0] carve-out base word address
   * - 0x010
     - FREE
     - RO
     - 0
     - [12:0] groups in the pool
   * - 0x014
     - ERR_STRAY
     - RO
     - 0
     - [15:0] frame-buffer responses dropped, saturating
   * - 0x018
     - ERR_UNMAP
     - RO
     - 0
     - [15:0] unmaps refused with ERROR, saturating
   * - 0x020
     - OPS
     - RO
     - 0
     - [31:0] L2 responses sent, wrapping
   * - 0x024
     - INDEX_MISSES
     - RO
     - 0
     - [31:0] index fills issued, wrapping
   * - 0x028
     - LINE_MISSES
     - RO
     - 0
     - [31:0] line fills issued, wrapping
   * - 0x02C
     - MAPS
     - RO
     - 0
     - [31:0] maps answered OK, wrapping
   * - 0x030
     - REFUSED
     - RO
     - 0
     - [31:0] maps answered UNCOMPRESSED, wrapping
   * - 0x034
     - UNMAPS
     - RO
     - 0
     - [31:0] unmaps answered OK, wrapping
   * - 0x100 + 4*c
     - SHARE[c]
     - RW
     - 4096
     - [12:0] share of context c, revision B only
   * - 0x140 + 4*c
     - USAGE[c]
     - RO
     - 0
     - [12:0] groups held by context c, revision B only

MAPS, REFUSED, UNMAPS, ERR_UNMAP and USAGE count a request when its response becomes valid. In revision A the SHARE and USAGE offsets lie outside the register map. The core reset sets every register to its reset value. The APB reset changes no register.

CTRL.ENABLE is set once. Writing 1 starts initialization, and the bit then reads 1 until the next core reset, so a later write of 0 is ignored. ZERO is taken from the same write. BASE can be written only while ENABLE is 0. Later writes are ignored.

Enable and initialization
-------------------------

After core reset the block is not ready: l2_req_ready and mmu_req_ready stay low. When the write that sets CTRL.ENABLE reaches the core, the block sets INIT_BUSY, fills the pool with all 4,096 groups and clears its line tags, which takes 256 cycles. If ZERO was written as 1, it then sets ZERO_BUSY and writes zero to the whole carve-out, 73,728 writes at up to one a cycle, and waits for every write to be acknowledged. READY is set when this is done, and FREE then reads 4096. The ports accept requests only while READY is 1.

Per-context quotas
------------------

Revision B keeps a share and a usage for each of the 16 contexts. A map whose context c has USAGE[c] equal to or above SHARE[c] is refused with UNCOMPRESSED. A map that succeeds increments USAGE of its context. An unmap that succeeds decrements USAGE of the context that it names, and never below zero. A share can be written at any time. A map accepted after the APB write completes uses the new share, and a map accepted during the access may use either. Lowering a share below a usage refuses later maps of that context and takes no group back.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - L2 operation on page p and a map of p
     - An operation accepted after the map's response has been sent sees the mapping. For one accepted earlier the order is free.
   * - L2 operation on page p and an unmap of p
     - An operation accepted after the unmap's response has been sent sees p unmapped, so a lookup returns zero and an update changes nothing, unless the next map of p is accepted before it is answered, in which case it may take effect in that mapping. For one accepted earlier the order is free.
   * - L2 operations on one line
     - Taken in acceptance order among the operations accepted between two successive unmap responses of the page. Each response reflects every earlier operation on the line in that span.
   * - L2 operations on different lines
     - Independent. Responses may return in any order.
   * - L2 operation and a fill or eviction of its line
     - Not visible. The operation sees the latest states.
   * - Two maps
     - Taken in request order. They never receive the same group.
   * - Map and unmap of one page
     - Taken in request order.
   * - Map with an empty pool
     - UNCOMPRESSED. A group whose unmap has been answered but whose lines are still being zeroed is not in the pool yet.
   * - Unmap whose group differs from the entry the block holds
     - ERROR, nothing changes.
   * - Two writes to one index entry
     - The second waits for the first one's acknowledgement.
   * - Line fill and an unacknowledged write of the same line
     - The fill waits for the acknowledgement.
   * - Share write and a map of the same context
     - Described under `Per-context quotas`_.

Resets of one domain
--------------------

A core reset must hold rst_n low for at least four pclk cycles (40 ns), so that the APB side always sees it. A core reset (rst_n low) alone drops every mapping and every cached entry, resets every register, and leaves the L2 and MMU ports not ready until software enables the block again. Requests that were accepted and not yet answered are lost. The frame-buffer controller's port for the block must be reset with rst_n, so that no response from before a core reset arrives after it. An APB access made while the core is in reset ends with apb_pslverr high, reads 0 and has no effect. An access in progress when a core reset begins either ends the same way or, when its acknowledge is already on its way to the APB side, completes normally. The core reset then clears its effect in both cases, and the order is free. An access that starts within three pclk cycles after rst_n rises may end the same way. Any later access completes normally.

An APB reset (presetn low) alone resets only the APB interface. Core traffic continues and no register changes. An access cut by the APB reset is never performed afterwards. If it was a write, it either took effect before the reset or never does. While the APB interface is in reset, apb_pready is low, so an access that starts in the first pclk cycle after presetn rises waits and then completes normally.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - test_mode
     - in
     - 1
     - test mode, bypasses the reset synchronizers and opens every clock gate
   * - scan_in
     - in
     - 16
     - chain inputs
   * - scan_out
     - out
     - 16
     - chain outputs

scan_en and test_mode must be 0 in functional operation. Chain 0 holds the pclk flip-flops and chains 1 to 15 the clk flip-flops. The chains are stitched in the netlist after synthesis, so in the RTL scan_out is 0.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - condition
   * - hit latency
     - 5 cycles
     - uncontended lookup that hits both caches
   * - hit throughput
     - at least 0.9 operations a cycle
     - hits over a working set that fits both caches, in any mix of lookups and updates spread over access[4:3], with one map every 16 cycles
   * - map throughput
     - at least one map every 16 cycles
     - the same traffic
   * - MMU response
     - within 64 cycles
     - with mmu_rsp_ready high

Lookups of one page share one index read. Those that arrive while its index word is being fetched wait for that fetch, and later ones find the entry cached. The index cache holds 1,024 page entries in 256 sets of four ways, set page[7:0]. The line cache holds 2,048 lines in 1,024 sets of two ways, set {group[5:0], line}. A working set fits both when no index set holds more than four of its pages and no line set more than two of its lines, for example 128 pages mapped right after enable, which hold groups 0 to 127.
