Global routes with the line-tag channel's north mouth kept free of cells
========================================================================

grt-a-12 and grt-b-9
--------------------

Both revisions (RTL of commit 6c2640e) were built again from the floorplan to the global route with a soft placement blockage over the north strip above line-tag SRAM 1 and the mouth of the channel into which the four line-tag SRAMs face their pins: x 262.22 to 297.00 um, from the band's top edge (y 107.88 um) to the core's (y 130.68 um). Both revisions' detailed routers had left their violations there (route-a-6: 16 of 17 at x 265 to 269 um; route-b-4: 1,179 of 1,181 at x 269.5 to 279.7 um, y 110 to 125 um), where the north strip's buses to the data banks cross the tag channel's own wires leaving north, and the placer had filled the strip there to 40 to 50% of its area (route-b-4's global route, in 5 um bins). Four threads for B's floorplan to tree stages, nine for its global route; six for A throughout.

.. list-table::
   :header-rows: 1

   * - figure
     - grt-a-11 (A, before)
     - grt-a-12 (A, blockage)
     - grt-b-8 (B, before)
     - grt-b-9 (B, blockage)
   * - overflow
     - 32 in 30 gcells, 28 at x 260 to 280 um
     - 40 in 40 gcells, none at the line-tag column; 37 over data bank 1's pin edge and the strips beside it, 3 at bank 3
     - 351 in 301 gcells, 262 at x 260 to 280 um
     - 87 in 76 gcells, none at the line-tag column; all but one at x 342 to 367 um, over data bank 1's pin edge and the strips beside it
   * - setup at SS, global-route parasitics
     - -160.8 ps, TNS -7,981 ps
     - -124.7 ps, TNS -4,331 ps
     - -238.8 ps, TNS -16,628 ps
     - -143.8 ps, TNS -6,752 ps
   * - hold
     - -37.9 ps
     - -19.1 ps
     - -13.2 ps
     - -25.2 ps
   * - setup after placement
     - -55.4 ps
     - -98.2 ps
     - -90.0 ps
     - -64.8 ps
   * - cells after placement (SLVT)
     - 128,358 (15.3%)
     - 128,638 (14.9%)
     - 132,510 (15.6%)
     - 132,729 (15.2%)
   * - utilization at global route
     - 54%
     - 54%
     - 55%
     - 55%

In B's global route the strip under the blockage holds 1 to 9% of its area in cells (5 um bins; buffers that repair and legalization put there), against 37 to 46% before. The overflow that remains is one track in most of its gcells (capacity 7 or 8 over the SRAM, where only M6 runs the long way; 21 to 26 in the strips), at the pin edge of data bank 1, where route-a-6 and route-b-4 had overflow of the same kind and left no router violation. Both are routed over it with that reason given in ROUTE_WITH_OVERFLOW (route-a-7, route-b-5).
