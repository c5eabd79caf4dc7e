Fillet-CTA design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked concrete cases through it and recomputed its budgets. A second reading of the plan added five cases. The table keeps each finding that held, the fix that the design took, and the test or run that covers it. A run named ``test=NAME`` is a run of the testbench, and a rule number refers to the protocol model document. The status column gives the result on the commit that the README names.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 20 12

   * - failing case
     - severity
     - fix or reason for none
     - test or run
     - status
   * - Hits at 0.9 a cycle and maps at one in 16 needed 1.025 index cycles a cycle, because a cleaner read dirty entries back.
     - serious
     - Maps are written through from the pending entry. Per-set valid, dirty and replacement state is held in flip-flops, and a dirty way is not replaced.
     - test=workload, measured window of 48,000 cycles
     - passes
   * - Two carve-out writes to one index entry in flight could land in either order.
     - serious
     - At most one unacknowledged write per index entry, and the youngest pending match wins.
     - test=review (map, unmap and map of one page with write responses held and reordered), the frame-buffer model's check in every run, carve-out model
     - passes
   * - A new group kept the last owner's sector states, and the carve-out was never initialized.
     - serious
     - Every unmap drops the group's cached lines and writes 16 zero lines before the push. CTRL.ZERO zeroes the carve-out at enable.
     - test=pool, test=zero
     - passes
   * - A frame-buffer response from before a core reset could be taken for a new one.
     - serious
     - The frame-buffer controller's port is reset with rst_n. A response with an id that is not outstanding is dropped and counted.
     - test=resets, test=review (stray responses, ERR_STRAY)
     - passes
   * - A toggle handshake replayed the last APB access after a reset of either side.
     - serious
     - Four-phase handshake that idles low. The clk side acts only on a request that it has seen rise since its reset.
     - test=resets, register-bridge model
     - passes
   * - An unmap that missed the index needed a 400-cycle carve-out read and held later maps.
     - serious
     - The unmap brings its group. It reads the index once and never the carve-out. A differing cached group gets ERROR.
     - test=pool (pool full, unmaps of uncached pages, every response within 64 cycles, wrong group refused)
     - passes
   * - Four waiting slots per fill entry deadlocked streaming misses.
     - serious
     - A shared waiting pool. Admission at RQ only while the pool covers every operation in IX to TG. Fill returns win arbitration.
     - test=stream, pipeline model
     - passes
   * - Five-bit write ids could not cover the writes in flight.
     - serious
     - Seven-bit write ids. The 16 zero-line writes of one unmap share one id.
     - test=rates (write responses after 400 cycles, id reuse asserted)
     - passes
   * - The line-address leg to the last bank is over 300 um.
     - minor
     - The group is registered at the east end of the central bay, and the IX and LA legs are budgeted apart.
     - placed timing report of revision A
     - see run records
   * - The 256x34 index macro was justified as the narrowest fit, but 256x32 also fits.
     - minor
     - The four 256x34 ways are the customer's requirement.
     - none needed
     - closed
   * - After an unmap of a cached page, a lookup could reload the old mapping before the unmap's write was acknowledged.
     - serious
     - Every unmap stays in the pending buffer until its carve-out write is acknowledged. An index fill in flight takes the value of a later map or unmap of its page.
     - test=review, carve-out model rules 1 and 6
     - passes
   * - An old eviction or line fill could undo the zeroing of a freed group.
     - serious
     - The zero writes wait until every eviction of the group's lines is acknowledged and every fill of them has returned with its data discarded. The push waits for the zero writes' acknowledgement.
     - test=pool, carve-out model rule 2
     - passes
   * - The evict buffer could answer a lookup with states older than a waiting update.
     - serious
     - The evict buffer never answers. A line fill waits for the eviction's acknowledgement.
     - test=review, carve-out model rule 3
     - passes
   * - Admission reserved no room for update writes or stalled responses.
     - serious
     - RQ reserves a response-queue slot and a write-buffer entry in both slices of the bank pair, and holds requests to a bank whose buffer is full.
     - test=review (updates at 0.9 a cycle into one bank, l2_rsp_ready low with hits in flight), pipeline model rules 4 and 7
     - passes
   * - A core reset during an APB access could leave PREADY low for ever.
     - serious
     - After a core reset the clk side answers a request that is already high with an error acknowledge and no effect. PSLVERR is limited to that access and to accesses made during the core reset.
     - test=resets, register-bridge model
     - passes

The fill table's late slots, a later change of the architecture, were reviewed in the same way by a reviewer who had no part in them. The hand-over of an entry's waiters to its late slot, skipped installs, index relinks, read-id reuse, link numbering at 8 to 24 entries and the rate claims held. Random seeds 1 to 700 on revision A at 16 and 24 entries and 1 to 400 on revision B passed. One finding held:

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 20 12

   * - failing case
     - severity
     - fix or reason for none
     - test or run
     - status
   * - Lookups of access 0 of pages 0 to 7 round-robin, as fast as they are taken, with a 100-cycle read latency, keep all eight late slots replaying, because each new lookup of a hot line rejoins its slot behind an older waiter. A lookup of page 8 then waits for a late slot and is not answered while the stream lasts, where the RTL before the late slots answered it about 130 cycles after acceptance.
     - moderate
     - While an install waits for a late slot, the L2 port takes no new operation, so the replaying slots drain, and the install pointer stays on a waiting install until it leaves. The lookup of page 8 is then answered 217 cycles after acceptance.
     - test=review (hot lines)
     - passes

Open items
----------

Every run of the testbench passes on both revisions. Random seeds beyond the twelve committed runs are used as a probe. They found two holes that the committed runs missed: an answer of zero for an unmapped page could overtake an older operation of the same line, and a line fill started while its group was being unmapped could install stale data for the group's next owner, the case of the third finding in another timing. Both were fixed at the cause, and seeds 1 to 100 of the random run then passed on both revisions, as did the twelve runs with random initial register values.

Closure changed two timing details of the RTL and one of the clock plan, with no change at the ports. The frame-buffer write data now leaves from a register, with a register copy for the write queue's tail, because the combinational choice of the eviction slot missed its output budget by 67 ps in revision A's sign-off. The fill queue registers its page's index set, which takes one choice off the early set select of the index. The SRAMs are clocked one buffer stage before the registers beside them, to meet their 50 ps input hold without hold buffers on their address pins (runs/grt_a_15.rst). The twelve runs of the testbench pass on both revisions with these changes. The clock leaf repair now also serves leaves that carry the tree builder's dummy loads, which had kept the fill queue's slot leaves and two of data bank 7's leaves far from their registers (runs/grt_a_16.rst).

The register-bridge model passes only with the minimum core-reset width of four pclk cycles. A shorter reset can perform an APB access that is reported as an error, as the model's rule 14 shows.
