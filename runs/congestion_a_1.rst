Where revision A's global-route overflow comes from
==================================================

Probes on the databases of place-a-10 (RTL 3ddad78, flow 2557ca0) and grt-a-5, run with the scripts in runs/probes/ (density.tcl, crossing.tcl, adjustment.tcl). None of them changed a stage's database. The density figures came from an earlier copy of density.tcl that summed the same areas; the crossing table is the committed script's output.

Placement density
-----------------

Global placement alone from the floorplan database, at three target densities, each followed by a global route with the global-route stage's adjustments (25% on M2 and M3, 15% on M4 to M7) and five rip-up iterations, before any repair, tree or hold buffer. The standard cells fill 34% of the core's free area (17,150 um2 of 50,795 um2), and 41% with the one-site padding on each side that the stage gives them; the placer counts 23,007 um2 of padded cells in 46,384 um2 that it can use, so it cannot go below a density of 0.50.

.. list-table::
   :header-rows: 1

   * - target density
     - half-wire length (m)
     - congested gcells
     - standard-cell area in x 400 to 520 um (um2)
   * - 0.65 (the stage's setting)
     - 1.285
     - 19
     - 1,097
   * - 0.56
     - not read
     - 12
     - 1,785
   * - 0.50
     - 1.535
     - 615
     - 2,824

So the placement that the stage makes routes with almost no overflow. Spreading the cells evenly (0.50) lengthened the wires by a fifth and filled the data-bank channels, whose gcells then overflowed at x 420 to 430 um. The density is not the cause of the overflow that the global-route stage sees.

What crosses the data banks
---------------------------

The macros block M1 to M4, so over the 84 um band only M6 runs horizontally. Of grt-a-5's 1,223 overflow, 1,195 is horizontal, and 564 of it on M6 and 504 on M4. The hottest columns lie in the band at x 340 to 380 um (507), that is over data banks 1 and 2, which stand back to back, and at x 260 to 280 um (371), at the east end of the central bay by the line tags.

A count of grt-a-5's guides across the line x = 351 um, the middle of data bank 1, found 792 M6 guides in the band, against about 960 M6 tracks that the router counts there (1,314 tracks at the 0.064 um pitch, less about 190 under the grid's M6 straps and less the 15% adjustment), and 2,252 guides on M2, M4 and M6 in the two strips (these guide counts by layer came from an earlier copy of crossing.tcl). crossing.tcl names each of the 745 signal nets of those band guides by the registers and macros on it, or up to three cells back from its driver:

.. list-table::
   :header-rows: 1

   * - source
     - nets
   * - u_lookup.install_data, the fill data broadcast to all eight banks
     - 135 (and 4 more shared with the fill table's override values)
   * - the banks' write-buffer entries
     - 93 (and 22 of their rows)
   * - the data banks' SRAM read data
     - 91
   * - bank control (tg_row, tg_take, reserved_last, head, entry_valid)
     - 81
   * - u_lookup.tg_line and pi_op
     - 45
   * - waiting pool, line tags and others
     - 109
   * - no register or macro within three cells
     - 169

The line that an eviction reads (SRAM read data or a write-buffer entry, selected in each bank) goes to one 8-to-1 selection for the evict data register, and the fill data goes from one register to all eight banks, so at least 128 wires each way must pass every bank. These are the plan's long-way buses; the plan puts them in the strips, and the router takes the band's M6 as well, because the strips also carry the banks' control and the north and south pins' traffic.

Global-route adjustment
-----------------------

The same global route (five rip-up iterations) run again on grt-a-5's database with other adjustments on M4 to M7:

.. list-table::
   :header-rows: 1

   * - adjustment on M4 to M7
     - M6 resource
     - overflow on M2 / M4 / M6
     - total overflow
   * - 0.15 (the stage's setting)
     - 1,282,992
     - 147 / 557 / 479
     - 1,226
   * - 0.05
     - 1,457,795
     - 26 / 111 / 106
     - 256

Ten points more of M4 to M7 took four fifths of the overflow away, so the demand stands just above the supply over the banks rather than far above it.

The fix, judged at global route (grt-a-7)
-----------------------------------------

Two changes follow from this: the grid's M6 straps stand every 10.8 um instead of every 5.4 um, as M7's do, which gives back about 95 of M6's tracks over the band, and the global-route stage keeps 10% of M4 to M7 in reserve instead of 15%. The IR drop had room for the first (1.61% of the 3% allowed in route-a-1's sign-off run). Revision A was built again from its synthesis with both, in a build folder of its own (``make LEVEL=fillet_cta BUILD=build/next_a NUM_CORES=6 grt``, commit of this record):

.. list-table::
   :header-rows: 1

   * - figure
     - grt-a-5 (before)
     - grt-a-7 (after)
   * - placement: worst setup slack, TNS
     - -0.0646 ns, -703.5 ns
     - -0.0646 ns, -705.1 ns
   * - tree: setup, hold, TNS
     - -0.116 ns, +0.006 ns, -2,375 ns
     - the same
   * - M6 resource
     - 1,282,992
     - 1,568,411
   * - overflow on M2 / M4 / M6
     - 150 / 504 / 564
     - 23 / 37 / 70
   * - overflow (congested gcells), as the stage counts it
     - 1,223 (999)
     - 121 (116)
   * - hot spots
     - x 340 to 380 um in the band (507), x 260 to 280 um (371)
     - x 260 to 280 um above the band (44), x 360 to 380 um in the band (36)
   * - setup slack and TNS on the global routes' parasitics
     - -0.381 ns, -102.4 ns
     - -0.349 ns, -93.7 ns
   * - hold slack at the fast corner on the same
     - -0.139 ns
     - -0.051 ns
   * - registers' clock arrival at the slow corner
     - 429 to 802 ps (mean 508 ps)
     - 413 to 686 ps (mean 469 ps)

The placement and the tree are unchanged by the grid, as the identical slacks show, so the gain is the route's alone. The stage's hold repair again inserted 5,643 hold buffers for 5,085 endpoints. The overflow left sits at the east end of the central bay above the band, by the line tags, and over data banks 1 and 2. Detailed routing of this database has not run; the folder's stamps are keyed by content alone, so its files can be copied into build/fillet_cta and routed there.
