Revision A's route with the line-tag channel's north mouth kept free of cells
============================================================================

route-a-7
---------

``make LEVEL=fillet_cta NUM_CORES=10 route`` routed grt-a-12 (commit 6c2640e with the soft placement blockage of commit 1edfbe1; 40 overflow in 40 gcells, given in ROUTE_WITH_OVERFLOW, runs/grt_b_9.rst) on ten threads under jemalloc. A first start on six threads beside route-b-5's 0th iteration was stopped after ten minutes, when the two had swapped 27 GB; this run started at route-b-5's end, and revision B's sign-off run (five cores) went beside it from its 1st iteration on. The router left no violation after its 9th iteration, so the pass ended there: 1 hour 31 minutes, peak 41.2 GB. The final database, DEF, netlist and GDS were then written without the ECO (``make LEVEL=fillet_cta NUM_CORES=6 gds``).

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - route-a-6 (no blockage)
     - time (min)
   * - 0th
     - 66,642
     - 66,369
     - 23.7
   * - 1st
     - 17,131
     - 17,911
     - 30.8
   * - 2nd
     - 15,048
     - 15,905
     - 19.9
   * - 3rd
     - 862
     - 2,355
     - 9.1
   * - 4th to 7th
     - 212, 54, 22, 22
     - not copied here
     - 4.2 in all
   * - 8th and 9th
     - 1, 0
     - 17 after the 16th
     - 3.1

Final report on the flow's extracted parasitics, without the ECO (against route-a-6's):

.. list-table::
   :header-rows: 1

   * - figure
     - route-a-7
     - route-a-6
   * - router violations
     - 0
     - 17
   * - setup at SS
     - -196.7 ps, TNS -20,284 ps, at u_lookup.u_index.early_mapped[1]; line-tag SRAM 2's address inputs at -189.9 ps
     - -282.5 ps, TNS -26,079 ps
   * - hold at SS
     - -17.7 ps
     - -51.2 ps
   * - register clock arrivals at SS
     - 416.7 to 562.9 ps late (skew 146.2 ps); SRAMs 471.6 to 528.8 ps
     - 416 to 567 ps
   * - area with the macros
     - 36,524 um2 (54%)
     - 36,423 um2 (54%)

The layout picture of this route (cells by kind; no violation to mark) has since been replaced in runs/fillet_cta_route.png by that of the latest route.
