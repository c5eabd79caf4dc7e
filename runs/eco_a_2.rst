Revision A's timing ECO with every net routed again
===================================================

eco-a-2
-------

``make LEVEL=fillet_cta NUM_CORES=4 eco-repair`` and then ``make LEVEL=fillet_cta NUM_CORES=12 eco`` on route-a-6 (flow of commits deef184 and f8b75be). Two changes from eco-a-1: the ECO's repair and its route are stages of their own, and the repair now takes the wires off every signal and clock net, keeping the guides, so that the route routes the whole layout again from them, with the routing stage's 17 iterations. eco-a-1's route on the changed nets alone had stopped every 20 minutes or so with DRT-1231 on pins of nets that the repair had not touched (runs/eco_a_1.rst).

The repair also mends the clock leaves first (flow/eco_clock.tcl). A probe on route-a-6's final database and parasitics found 29 clock nets whose registers saw over 60 ps of clock slew at SS, 230 pins in all, up to 117.9 ps at u_fill.u_evict.gen_slot[0].line_q[11]. The tree builder had placed the leaf buffers of the fill queue's slot clocks 81 to 94 um from their registers (for example clkbuf_4_13_0 of slot 0's clock at x 318.9 um, its ten registers about x 242 um), those of the entry clocks of data banks 6 and 7 40 to 85 um from theirs, and some BUFx8 leaves of the free tree drive 20 registers spread over a wide cluster. The ECO found 42 clock nets over 55 ps at SS and added a BUFx12 at the loads' centroid on 23 of them, split the loads of 5 between two new BUFx12, and sized 14 BUFx8 leaves up to BUFx12.

The repair ran on four threads beside route-b-4 in 15 minutes, with the same data-path figures as eco-a-1:

- before: functional setup -282.5 ps, hold -51.2 ps; shift hold -10.4 ps;
- repair_design: 760 slew and 53 capacitance violations, 127 cells resized, 1,023 buffers on 783 nets;
- setup: -227.2 to -128.0 ps in 100 passes (2,120 cells resized, 2,074 of them to a faster threshold voltage), 271 endpoints still failing, RSZ-0075 on the broadcast drivers as before;
- hold: 97 buffers, met with 5 ps of margin in both modes;
- 3,346 cells added, moved or resized, 7,934 nets changed, and the wires taken off all 133,190 routed nets.

The route, on twelve threads beside route-b-4's later iterations:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - route-a-6
     - time (min)
   * - 0th
     - 77,157
     - 66,369
     - 21.3 (peak 44.6 GB)
   * - 1st
     - 24,971
     - 17,911
     - 27.5 (peak 46.5 GB)
   * - 2nd
     - 22,881
     - 15,905
     - 18.4
   * - 3rd
     - 6,053
     - 2,355
     - 11.7
   * - 4th
     - 4,452
     - 1,274
     - 5.9
   * - 5th
     - 3,978
     - 1,029
     - 4.9
   * - 6th
     - 3,469
     - 825
     - 5.1
   * - 7th
     - 3,172
     - 683
     - 4.5
   * - 8th
     - 3,013
     - 586
     - 7.8
   * - 9th
     - 2,742
     - 404
     - 8.7
   * - 10th
     - 1,795
     - 285
     - 10.9
   * - 11th
     - 1,055
     - 215
     - 12.1
   * - 12th
     - 895
     - 116
     - 12.4
   * - 13th
     - 808
     - 88
     - 19.2
   * - 14th
     - 698
     - 38
     - 18.3

The same router on the same guides of the unchanged nets converges far slower than route-a-6 did: 3.5 times the violations after the 5th iteration, and 9 times after the 13th. The repaired layout holds 1,150 more cells than route-a-6's (1,023 slew buffers, 97 hold buffers and 33 clock buffers), which detailed placement put into the gaps between the held cells, and the changed nets' guides come from the incremental global route in the repair's session.

The route's 15th and 16th iterations were still running when this record was written; the ECO's report and the finished layout follow when it ends. On this count the ECO's route ends with several hundred violations where route-a-6 ended with 17, so the ECO's layout is not taken for sign-off before its routing is judged against route-a-6's.
