Revision A's route on the RTL with the bank copies
==================================================

route-a-6
---------

``make LEVEL=fillet_cta NUM_CORES=14 ROUTE_ITERATIONS=17 route`` routed grt-a-11 (commit 6c2640e, the bank copies of the TG operation; 32 global-route overflow in 30 gcells, given in ROUTE_WITH_OVERFLOW) in one pass of 17 iterations on fourteen threads under jemalloc, with the flow of commit 3c8ca88. From the 5th iteration on, revision B's first routing pass (route-b-3) ran beside it on nine threads. The route took 1 hour 36 minutes and ended with 17 violations, where route-a-5 on the frozen RTL had 562 after the same iterations and took about 3 hours 20 minutes to reach them:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - route-a-5
     - time (min)
   * - 0th
     - 66,369
     - 70,637
     - 15.4 (peak 47.4 GB)
   * - 1st
     - 17,911
     - 20,703
     - 19.0 (peak 47.8 GB)
   * - 2nd
     - 15,905
     - 20,089
     - 13.2
   * - 3rd
     - 2,355
     - 3,584
     - 6.6
   * - 4th
     - 1,274
     - 2,325
     - 2.4
   * - 5th
     - 1,029
     - 1,898
     - 2.0
   * - 6th
     - 825
     - 1,676
     - 2.1
   * - 7th
     - 683
     - 1,537
     - 2.3
   * - 8th
     - 586
     - 1,398
     - 3.4
   * - 9th
     - 404
     - 1,325
     - 3.7
   * - 10th
     - 285
     - 1,015
     - 4.0
   * - 11th
     - 215
     - 812
     - 4.4
   * - 12th
     - 116
     - 760
     - 6.5
   * - 13th
     - 88
     - 686
     - 6.1
   * - 14th
     - 38
     - 663
     - 2.7
   * - 15th
     - 18
     - 578
     - 0.9
   * - 16th
     - 17
     - 562
     - 1.0

Sixteen of the 17 violations left lie in one window, x 265 to 269 um and y 105 to 123 um, at the west edge of line-tag SRAM 1 (u_lookup.gen_tag[1]) in the central bay, where grt-a-11's overflow also gathers; the seventeenth is a short between a signal net and VDD on M3 at x 174.3 um, y 40.8 um::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M6
    CutSpcTbl            0      0      0      1      0      1      0
    EOL                  0      1      0      0      0      0      0
    Metal Spacing        1      1      1      0      1      0      0
    Short                0      5      1      0      0      0      1
    eolKeepOut           0      3      0      0      0      0      0

Signal wire length is 1.78 m (M2 270 mm, M3 485 mm, M4 381 mm, M5 249 mm and the rest on M6 and M7) with 1,930,191 vias. No pin lacked an access point (no DRT-1231), so the retry wrapper did not act.

The bank copies took the route's load off the banks' broadcast nets: every iteration from the 3rd on left half or less of route-a-5's count, and the later iterations, which route only the windows that hold violations, stayed at 1 to 7 minutes instead of growing to 23.

The routed database was finished without the ECO in a copy of the build folder (``make ECO=skip gds`` on the same stamps), to give sign-off a layout while the ECO ran. Its final report on extracted parasitics, slow corner only, gives setup -282.45 ps (TNS -26.08 ns) and hold -51.17 ps, against -160.84 ps and -37.94 ps on grt-a-11's global-route parasitics. The project's clock report on it::

    clock_report: clk  registers  18129 pins  late arrival  416.4 to  566.6 ps (mean  467.9, skew 150.2)  early arrival  362.5 to  499.5 ps (skew 137.0), 0 pins without a clock
    clock_report: clk  srams         20 pins  late arrival  481.0 to  528.6 ps (mean  500.2, skew  47.5)  early arrival  426.4 to  468.5 ps (skew  42.2), 0 pins without a clock

The layout picture of this route, with the router's 17 violations as black squares, has since been replaced in runs/fillet_cta_route.png by that of the latest route.

The spread of the register clock arrivals on this routed layout was read by a probe script (each register's clock pin: latest arrival at the slow corner on the final report's extracted parasitics, and whether a clock gate lies above it). The ungated registers (9,981, ten buffer levels) arrive from 448 to 529 ps, mean 474 ps. The gated registers (8,168) spread from 416 to 567 ps: the payload slots of the waiting pool (u_fill.u_pool.gen_payload[*].slot_clock) arrive earliest, near 417 ps, and the leaves behind the entry gates of data banks 1 and 5 latest, near 553 to 565 ps. Inside a leaf the arrivals differ by 1.8 ps on average and 22.7 ps at most, so the spread comes from the gated branches' balancing (flow/clock_balance.tcl), not from the leaves; the worst setup path of grt-a-11 lost 68 ps to it (launch at 473 ps, capture at 405 ps).

route-b-3
---------

``make LEVEL=fillet_cta_quota NUM_CORES=9 ROUTE_ITERATIONS=4 route`` started from grt-b-8 (351 overflow in 301 gcells, given in ROUTE_WITH_OVERFLOW) beside route-a-6's 5th iteration, as a first pass of four iterations whose database a later route would go on from. Its 0th iteration took 27.8 minutes on nine threads, peaked at 45.3 GB and left 72,103 violations, against 74,805 for route-b-2 on the frozen RTL. In its 1st iteration revision A's ECO route started beside it; the ECO route's 0th iteration works on the whole layout as a first route does, the two together ran out of memory and swap, and the kernel stopped the ECO route (46.7 GB of address space, 22 GB resident). The pass was then stopped at half of its 1st iteration (19,357 violations counted so far) to give the ECO its memory, and nothing of it was kept. An ECO route, like a first route, needs the machine's memory to itself.
