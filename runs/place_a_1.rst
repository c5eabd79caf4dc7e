Revision A, first placements
============================

The first full-size synthesis of revision A (RTL of the trial netlist, FILL_ENTRIES = 16) gave 102,711 cells and 30,124 um2 including the macros, about 13,200 um2 of standard cells. That is 91,000 cells without buffers against the specification's planned 92,000, so FILL_ENTRIES stays at 16. The outline was derived from it at 50% starting utilization: a core of 507.60 by 127.44 um. A later synthesis of the same RTL with bug fixes gave 107,535 cells.

Test controls left free
-----------------------

The first placement unset the case analysis on scan_en and test_mode, so that repair would also see the shift paths. Setup repair then worked on paths that exist in no mode at 1.25 ns::

    apb_pready (output)                  -3750.00  478.51 -4228.51 (VIOLATED)
    u_fill.u_pool.age[279]$_SDFFE_PP1P_/SE (SDFHx1_ASAP7_75t_L) 1158.70 2966.82 -1808.12 (VIOLATED)

The first is test_mode through the APB reset bypass to apb_pready, timed against the clk-to-pclk bound. The second is scan_en fanning out to 16,700 scan enables as one chain of buffers. Shift runs at 10 ns, where both paths are harmless. The placement stage now keeps the functional case analysis, and hold in shift is left to the clock-tree stage, where both modes are repaired.

Functional timing
-----------------

With the case analysis kept, the placed database (120,224 cells, 54% utilization, 19.8% SLVT) timed at the slow corner with ideal clocks::

    worst slack max -1571.36
    tns max -6614345.50
    u_lookup.tg_line_busy$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1186.24 2757.60 -1571.36 (VIOLATED)
    u_lookup.u_index.mapped_bits[693]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1171.77 2738.39 -1566.62 (VIOLATED)

Two cones set the figure. The busy-line query leaves the lookup unit at LA, compares the line against every fill entry and every waiting-pool slot with their ages in cta_fill, and returns to TG. That is about 30 gates, and the pool sits in the central bay while the register sits near the banks, so long-wire buffers add 0.8 ns. The second cone is the map's way choice: RQ arbitration, a 256-to-1 read of the per-set index state, the way choice and the write of the index macro and the state flip-flops, about 23 gates in one cycle.

Both are restructured in the RTL: the busy query is answered from registered per-entry matches, and the map's way choice is prepared before its RQ slot. Placement was neither timing- nor routability-driven in these runs. On this size the timing-driven mode's virtual repair took longer than the rest of the stage, and the routability mode reverted a dozen times without inflating a cell.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - WNS (ns)
     - TNS (ns)
     - note
   * - test controls free
     - 120,224
     - -4.23
     - -14,856
     - paths of no mode
   * - functional case analysis
     - 120,224
     - -1.57
     - -6,614
     - repair_timing stopped unfinished

Not run: global route (no overflow figure), clock tree, hold.
