Revision A, placement after the first timing changes
====================================================

This run is the CI flow of commit 4ee0e57, in which the line-busy query answers from registered per-entry matches and the map's way choice reads a registered copy of its set's state. Synthesis gave 118,011 cells (106,300 without buffers) and 14,630 um2 of standard cells. The committed outline was kept, so placement starts at 50.5% instead of 50.0%. Scan insertion put 17,025 flip-flops on 16 chains, 85 of them in the pclk chain.

Result
------

The placed database has 122,617 cells, 14.1% of them SLVT, at 52.8% utilization. Setup repair ran its 100 passes::

    worst slack max -732.02
    tns max -806958.50
    u_fill.drain_count[3][0]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1182.34 1914.37 -732.02 (VIOLATED)
    u_lookup.u_index.ix_valid[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1187.17 1877.16 -689.99 (VIOLATED)
    u_fill.state[6][2]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1182.37 1865.39 -683.02 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - place-a-3 (before)
     - place-a-4 (after)
   * - WNS
     - -1.20 ns
     - -0.73 ns
   * - TNS
     - not read
     - -807 ns
   * - failing endpoints before repair
     - 8,967
     - 5,220
   * - SLVT
     - 21.2%
     - 14.1%

The in-stage checks (constraints, macros, supplies), the floorplan check and the early sign-off check all pass on this database.

Diagnosis
---------

The worst path now starts at the waiting pool's flight-queue head and ends at a fill entry's drain counter, 44 cells deep with 11 long-wire buffers. It is the fill entry's decision to leave its drain state, which combines the pool's replay bookkeeping with the entry's own state, and the pool and the fill entries are placed about 150 um apart in the central bay. The second cone is the RQ-side read of the per-set index state into IX (ix_valid, ix_pointer), a 256-to-1 read that the map path no longer uses but lookups still do.

Next changes: register the pool's per-entry waiter counts into cta_fill so that the drain decision reads flip-flops only, and read the index set state one stage earlier from the request register of the L2 input buffer.

Not run: global route (no overflow figure), clock tree, hold at the fast corner.
