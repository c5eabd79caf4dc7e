Both revisions with gates that drive their registers directly (grt-a-23, grt-b-17)
===================================================================================

grt-a-23 and grt-b-17 built both revisions from synthesis with the RTL of commit 1c1c6b6, which holds the fill table's late slots, the L2 port's hold while an install waits for a late slot, and the write channel's tail that loads with every new write. The flow is that of commit 9d34048. Revision A ran on eight threads and revision B on seven, side by side.

Two changes act on the worst paths of grt-a-22 and signoff-a-8:

- The tree stage now removes the buffer levels that the tree builder grows below each clock gate of at most 32 registers and sizes the gate to ICGx4, so each gate drives its registers itself. The clock balance then delays each gate by the time that its branch no longer takes, and its enable gains that time. On grt-a-22's placement, the worst slack after balancing went from -194.2 ps to -174.1 ps and TNS from -63.6 ns to -53.1 ns, with the register clock spread unchanged (117.8 ps against 118.9 ps).
- The write channel's tail registers load with every write that the channel takes, so the input fb_wr_req_ready steers the head's enables alone. Every endpoint that failed setup in signoff-a-8 was a tail data register behind that input.

.. list-table::
   :header-rows: 1

   * - figure
     - grt-a-22
     - grt-a-23
     - grt-b-16
     - grt-b-17
   * - cells after placement
     - 142,291 (15.8% SLVT)
     - 141,768 (14.6% SLVT)
     - 145,214 (14.3% SLVT)
     - 145,733 (14.0% SLVT)
   * - setup after placement
     - -169.9 ps
     - +1.4 ps
     - -120.1 ps
     - -105.5 ps
   * - setup after the tree
     - -250.0 ps
     - -198.5 ps
     - -201.1 ps
     - -260.2 ps
   * - setup on the global routes (capacitance x1.2)
     - -383.7 ps
     - -255.6 ps
     - -352.6 ps
     - -271.1 ps
   * - after the setup repair
     - -205.5 ps
     - -110.0 ps
     - -206.6 ps
     - -119.1 ps
   * - saved, after the swaps
     - -177.8 ps, TNS -105.3 ns
     - -97.7 ps, TNS -21.9 ns
     - -176.0 ps, TNS -75.5 ns
     - -120.1 ps, TNS -25.6 ns
   * - hold, saved route
     - +4.2 ps
     - -4.3 ps
     - +4.3 ps
     - -0.9 ps
   * - overflow
     - 18 in 17 gcells
     - 30 in 30 gcells
     - 125 in 122 gcells
     - 41 in 41 gcells
   * - standard cells and macros over the core
     - 58%
     - 57%
     - 58%
     - 58%

The worst paths after the tree stage's setup repair held hold buffers, which the clock balance takes out again. On the saved routes the worst endpoints of both revisions are the pending table's queued group (u_pending.qr_group), the index's page-busy flag (u_lookup.ix_page_busy) and the response data; the write-buffer gates' enables now follow at -90.5 ps on revision A. Each overflow is a single track over capacity in one gcell, most of them at y 108 um between x 298 and 312 um on revision A.

The clock balance added 733 delay buffers on revision A and 1,012 on revision B, where its second round left a gate 56.7 ps from the target, so revision B's register clock spreads over 168.6 ps at SS against 152.9 ps on revision A:

.. code-block:: text

    grt-a-23  clock_report: clk  registers  19851 pins  late arrival  470.0 to  622.8 ps (mean  524.0, skew 152.9)
    grt-b-17  clock_report: clk  registers  20271 pins  late arrival  537.1 to  705.7 ps (mean  573.2, skew 168.6)

One gate of revision A, clkgate_clone_30, kept its ICGx1: it drove its registers without a buffer from the start, and the tree stage sizes only the gates whose buffers it removes.
