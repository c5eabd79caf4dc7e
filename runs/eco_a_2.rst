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
   * - 15th
     - 546
     - 18
     - 15.8
   * - 16th
     - 470
     - 17
     - 24.8

The same router on the same guides of the unchanged nets converges far slower than route-a-6 did: 3.5 times the violations after the 5th iteration, and 9 times after the 13th. The repaired layout holds 1,150 more cells than route-a-6's (1,023 slew buffers, 97 hold buffers and 33 clock buffers), which detailed placement put into the gaps between the held cells, and the changed nets' guides come from the incremental global route in the repair's session.

The route took 3 hours 49 minutes by the router's own count and ended with 470 violations (225 end-of-line keep-out, 113 shorts, 55 metal spacing, 54 end-of-line spacing and others), 1.784 m of wire and 1,979,973 vias; 467 of them lie in x 260 to 280 um, y 100 to 140 um, the window at line-tag SRAM 1 where route-a-6's 16 and route-b-4's 1,179 lie. The ECO's report on the routed and extracted layout::

    eco: before: func setup -282.5 ps, func hold -51.2 ps, shift hold -10.4 ps
    eco_clock: 42 clock nets over 55 ps, 33 buffers added, 14 drivers sized up
    eco: 3346 cells added, moved or resized, 7934 nets changed, wires taken off all 133190 routed nets
    eco: after: func setup -241.8 ps, func hold -29.6 ps, shift hold -29.6 ps

The repair's -128 ps on route-a-6's wires became -241.8 ps on the new ones: routing every net again gives every net new wires, and the repair had sized its cells for the old ones. Hold, met by the repair with 5 ps of margin, misses by 29.6 ps after the new route. With 470 router violations against route-a-6's 17 and 40 ps of setup gained, the ECO's layout is not finished or signed off; route-a-6 without the ECO stays revision A's signed-off layout (runs/signoff_a_3.rst).

What this decides: an ECO on this block cannot route all nets afresh and keep the repair's slack. The next ECO repairs on the layout that its own route will keep, which needs a route of the changed nets alone that ends. DRT-1231 stopped that route on untouched pins near the changes (runs/eco_a_1.rst); the next attempt takes the wires off the changed nets and off every net with a pin in the cells next to them, routes with the router's pin access computed for the changed cells only, and is judged on the hot window's count first. Before that, the window itself needs the placement fix that route-b-4's record names, since every route of both revisions leaves its violations there.