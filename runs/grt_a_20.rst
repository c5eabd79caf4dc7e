Both revisions on the mended RTL (grt-a-20, grt-b-14)
=====================================================

grt-a-20 and grt-b-14 built both revisions from synthesis with the RTL of commit 7c78a07 (the mended lookup ordering, unmap turn, write buffers of three entries, fill request port, stray count and output reset gate) and the flow of commit 24de414. That flow times the scan enable in shift mode and ends the global-route stage with the threshold-voltage swaps found on grt-a-19. Each ran on four threads to the tree and seven at the global route, side by side. Commit 98604a0 rewrites a pointer step in the write buffers without a function, with the same logic, and was not laid out.

A first attempt gated the ready and valid outputs with the core reset synchronizer's output, which reaches every register. At placement mmu_rsp_valid missed its output budget by 294.2 ps, fb_wr_req_valid by 209.5 ps and mmu_req_ready by 195.5 ps. The runs were stopped at the tree, and the outputs are now gated by port_stage, a register of its own loaded from the synchronizer (commit 7c78a07).

.. list-table::
   :header-rows: 1

   * - figure
     - grt-a-19 (RTL e5cd28d)
     - grt-a-20
     - grt-b-14
   * - cells after placement
     - 130,014
     - 141,578
     - 145,042
   * - setup after placement
     - -70.7 ps
     - -64.1 ps
     - -60.7 ps
   * - delay buffers of the clock gate balancing
     - 189
     - 843
     - 436
   * - setup on the global routes (capacitance x1.2)
     - -367.5 ps
     - -281.1 ps
     - -293.8 ps
   * - after the setup repair
     - -137.6 ps
     - -163.0 ps
     - -195.9 ps
   * - after the hold repairs
     - -137.6 ps
     - -163.0 ps
     - -249.9 ps
   * - after the incremental route
     - -249.0 ps
     - -174.7 ps
     - -254.3 ps
   * - saved, after the swaps
     - -135.5 ps (probe)
     - -140.5 ps, TNS -21.1 ns
     - -144.9 ps, TNS -43.3 ns
   * - hold, saved route
     - -6.9 ps
     - -11.2 ps
     - 1.8 ps
   * - overflow
     - 16
     - 4
     - 43
   * - area with the macros
     - 37,301 um2 (55%)
     - 39,109 um2 (58%)
     - 39,256 um2 (58%)
   * - register clock arrivals at SS
     - 509.3 to 635.4 ps (126.1)
     - 523.0 to 682.4 ps (159.4)
     - 538.5 to 663.0 ps (124.5)

On revision B the functional hold repair cost 54 ps of setup (-195.9 to -249.9 ps), and the incremental route cost little. On revision A the order was the other way round. The worst paths of both run into the index read registers (u_lookup.u_index.ix_read_valid, ix_page_busy) and the frame-buffer write tail. The overflow is one unit in each of 4 (A) and 43 (B) gcells, in the south strip at x 340 to 370 um and along the band's lower edge at y 53 um.

Revision B's area at the global route is 58% of the core, over the 55% that the project's layout check allows at the end. The requirements set 55% as the starting utilization of the quota revision, and B's placement read 55% (37,082 um2). The three-entry write buffers added 1,296 flip-flops to each revision.

route-b-6 started from grt-b-14 on eight threads and was stopped after 12 minutes (18,728 violations at 30% of the first iteration), so that route-a-10 could take the machine first.
