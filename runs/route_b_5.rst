Revision B's route with the line-tag channel's north mouth kept free of cells
============================================================================

route-b-5
---------

``make LEVEL=fillet_cta_quota NUM_CORES=9 route`` routed grt-b-9 (commit 6c2640e with the soft placement blockage of commit 1edfbe1; 87 overflow in 76 gcells, given in ROUTE_WITH_OVERFLOW, runs/grt_b_9.rst) in one pass of 17 iterations on nine threads under jemalloc. Revision A's route ran beside it for its first ten minutes and was stopped when the two filled memory and swap (27 GB swapped); the rest ran alone. The route took 1 hour 34 minutes and peaked at 47.7 GB. The final database, DEF, netlist and GDS were then written without the ECO (``make LEVEL=fillet_cta_quota NUM_CORES=4 gds``), 4 minutes.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - route-b-4 (no blockage)
     - time (min)
   * - 0th
     - 70,503
     - 72,103
     - 22.3
   * - 1st
     - 18,505
     - 21,519
     - 26.5
   * - 2nd
     - 16,986
     - 19,112
     - 18.5
   * - 3rd
     - 1,593
     - 4,174
     - 10.4
   * - 4th to 8th
     - 353, 162, 95, 54, 44
     - 3,178 to 1,975
     - 7.5 in all
   * - 9th to 13th
     - 37, 15, 14, 14, 13
     - 1,618 to 1,188
     - 7.3 in all
   * - 14th to 16th
     - 1, 1, 1
     - 1,188 to 1,181
     - 0.8 in all

The one violation left is an M3 spacing between net _069200_ and VSS at x 347.03 um, y 123.64 um, at the north mouth of the channel between data banks 0 and 1; the three last iterations did not take it. The window above line-tag SRAM 1, which held 1,179 of route-b-4's violations, holds none.

Final report on the flow's extracted parasitics, without the ECO (against route-b-4's):

.. list-table::
   :header-rows: 1

   * - figure
     - route-b-5
     - route-b-4
   * - setup at SS
     - -299.1 ps, TNS -33,757 ps
     - -321.9 ps, TNS -73,200 ps
   * - worst setup endpoints
     - u_lookup.u_index.early_mapped[2] (-299.1 ps), the index's early registers and u_lookup.l2_rsp_data[19] (-246.9 ps)
     - u_lookup.l2_rsp_data[11] (-321.9 ps)
   * - hold at SS
     - -27.7 ps
     - -26.5 ps
   * - register clock arrivals at SS
     - 435.7 to 601.4 ps late (skew 165.7 ps)
     - not read
   * - area with the macros
     - 37,066 um2 (55%)
     - 37,023 um2 (55%)

The layout picture of this route (cells by kind; the router's one violation as a black square at the top, right of the line-tag column) has since been replaced in runs/fillet_cta_quota_route.png by that of the latest route.
