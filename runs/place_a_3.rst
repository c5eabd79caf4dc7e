Revision A, placement after the ordering fixes
==============================================

The RTL of commit a9c3275 closes two ordering and stale-data holes and adds a page-and-line query to the waiting pool. Synthesis gave 119,699 cells (about 108,000 without buffers) and 14,839 um2 of standard cells. Revision B's synthesis of the same RTL gave 124,100 cells and passed the early sign-off check on its netlist.

Divergence at density 0.60
--------------------------

Global placement at a target density of 0.60 failed::

     400 |   0.2322 |  1.555634e+06 |   +0.16% |  3.58e-06 |
     600 |   0.3212 |  2.496542e+07 |  +10.99% |  1.12e-03 |
    1600 |   0.4685 |  3.373966e+07 |   +0.10% |  1.26e+10 |
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

After reaching 0.23 overflow the placer spread the cells until the wire length grew twentyfold, then stalled at 0.47 overflow while the density penalty grew without bound. The same netlist gave the same figures on 8 and 10 threads, so the failure is not a thread effect. The previous netlist had converged at 0.60, so the margin was thin. At 0.65 the placer passed 0.15 overflow at iteration 470 and converged. The stage now aims at 0.65.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - place-a-4 (4ee0e57, 0.60)
     - place-a-6 (81c1c31, 0.65)
   * - cells
     - 122,617
     - 122,983
   * - WNS
     - -0.73 ns
     - -0.73 ns
   * - TNS
     - -807 ns
     - -717 ns
   * - failing endpoints before repair
     - 5,220
     - 5,009
   * - SLVT
     - 14.1%
     - 14.9%
   * - utilization
     - 52.8%
     - 52.5%

::

    worst slack max -726.29
    u_lookup.u_index.ix_valid[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1187.19 1913.48 -726.29 (VIOLATED)
    u_lookup.u_index.ix_mapped_ways[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1187.01 1906.83 -719.82 (VIOLATED)

The worst cone is now the RQ-side 256-to-1 read of the per-set index state into IX, which lookups use. The floorplan check and the in-stage checks pass on this database. Not run: global route, clock tree, hold.
