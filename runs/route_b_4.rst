Revision B's route on the RTL with the bank copies
==================================================

route-b-4
---------

``make LEVEL=fillet_cta_quota NUM_CORES=14 route`` routed grt-b-8 (commit 6c2640e, the bank copies of the TG operation; 351 overflow in 301 gcells, given in ROUTE_WITH_OVERFLOW) in one pass of 17 iterations on fourteen threads under jemalloc, with the flow of commit 5d6f362. It ran alone for its 0th and 1st iterations; from the 3rd on, revision A's ECO repair and then the ECO's route (eco-a-2) ran beside it. The 0th iteration gave the same count as route-b-3's (72,103), so the router repeats itself on this database.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - route-a-6 (revision A)
     - time (min)
   * - 0th
     - 72,103
     - 66,369
     - 19.3 (peak 47.6 GB)
   * - 1st
     - 21,519
     - 17,911
     - 22.3 (peak 47.8 GB)
   * - 2nd
     - 19,112
     - 15,905
     - 14.5
   * - 3rd
     - 4,174
     - 2,355
     - 9.0
   * - 4th
     - 3,178
     - 1,274
     - 5.9
   * - 5th
     - 2,804
     - 1,029
     - 6.2
   * - 6th
     - 2,664
     - 825
     - 7.1
   * - 7th
     - 2,530
     - 683
     - 6.4
   * - 8th
     - 2,147
     - 586
     - 8.0
   * - 9th
     - 1,975
     - 404
     - 10.6
   * - 10th
     - 1,618
     - 285
     - 15.1
   * - 11th
     - 1,423
     - 215
     - 19.4
   * - 12th
     - 1,193
     - 116
     - 24.9
   * - 13th
     - 1,188
     - 88
     - 26.1
   * - 14th
     - 1,188
     - 38
     - 31.9
   * - 15th
     - 1,188
     - 18
     - 35.1
   * - 16th
     - 1,181
     - 17
     - 37.7

From the 9th iteration on, the router's process ran on about one core for most of each iteration (top read 100% for it, against 1,200% in the first iterations), and the iterations grew from 8 to 38 minutes. From the 13th iteration on the count stayed near 1,188, where revision A's route had fallen below 100. Revision B's global route left 351 overflow against A's 32, most of it in the central bay's upper strip (grt-b-8).

The route took 5 hours (the router's own figure 4 hours 59.7 minutes) and ended with 1,181 violations (549 end-of-line keep-out, 336 shorts, 131 end-of-line spacing, 99 metal spacing, 55 cut spacing, 10 cut shorts, 1 corner spacing; 505 on M2, 314 on M4, 238 on M3), 1.859 m of wire and 2,010,242 vias. 1,179 of them lie in one window, x 269.5 to 279.7 um and y 110.3 to 124.8 um: above line-tag SRAM 1 (x 268.70 to 277.06 um, top edge at y 107.88 um), at the north mouth of the 20 um channel between the two line-tag columns, into which the pins of all four line-tag SRAMs face. Revision A's 17 violations after route-a-6 lay at the same SRAM (runs/route_a_6.rst), and both revisions' global-route overflow gathers there.

The next step follows from the window: keep logic cells out of that channel's mouth (a soft placement blockage over the channel's north end, or a wider channel between the line-tag columns), so that the pins' nets find tracks there, and judge it at global routing on both revisions before the next route. The route was finished without the ECO (``make LEVEL=fillet_cta_quota ECO=skip gds``, 4 minutes). The final stage's own report, at the slow corner on the extracted parasitics, reads setup -321.9 ps (TNS -73.2 ns) at u_lookup.l2_rsp_data[11], hold -26.5 ps, and 55% utilization by its rounding; its clock report gives the registers' late arrival from 458.8 to 543.6 ps (mean 502.1 ps) and the SRAMs' from 502.5 to 555.8 ps::

    clock_report: clk  registers  18549 pins  late arrival  458.8 to  543.6 ps (mean  502.1, skew  84.8)
    clock_report: clk  srams         20 pins  late arrival  502.5 to  555.8 ps (mean  527.7, skew  53.4)

The layout picture of this route, with the router's violations in black in one patch above the line-tag column, has since been replaced in runs/fillet_cta_quota_route.png by that of the latest route.
