Both revisions with the fill table's late slots to the global route (grt-a-22, grt-b-16)
=======================================================================================

grt-a-22 and grt-b-16 built both revisions from synthesis with the RTL of commit c4c50bd, which adds the fill table's eight late slots to the RTL of d62d316, and the flow of that commit. They ran in a build folder of their own, A on four threads and B on three, beside the ECO rounds of revision A and the route of revision B, so their run times say little.

.. list-table::
   :header-rows: 1

   * - figure
     - grt-a-21 (RTL d62d316)
     - grt-a-22
     - grt-b-15 (RTL d62d316)
     - grt-b-16
   * - cells after placement
     - 141,077 (14.9% SLVT)
     - 142,291 (15.8% SLVT)
     - 145,469 (14.6% SLVT)
     - 145,214 (14.3% SLVT)
   * - setup after placement
     - -116.0 ps
     - -169.9 ps
     - -120.7 ps
     - -120.1 ps
   * - setup after the tree
     - -183.1 ps
     - -250.0 ps
     - -147.1 ps
     - -201.1 ps
   * - setup on the global routes (capacitance x1.2)
     - -279.3 ps
     - -383.7 ps
     - -377.5 ps
     - -352.6 ps
   * - after the setup repair
     - -162.2 ps
     - -205.5 ps
     - -159.4 ps
     - -206.6 ps
   * - saved, after the swaps
     - -167.0 ps, TNS -57.0 ns
     - -177.8 ps, TNS -105.3 ns
     - -162.8 ps, TNS -26.2 ns
     - -176.0 ps, TNS -75.5 ns
   * - hold, saved route
     - -21.2 ps
     - +4.2 ps
     - -5.0 ps
     - +4.3 ps
   * - overflow
     - 7
     - 18 in 17 gcells
     - 121
     - 125 in 122 gcells
   * - standard cells and macros over the core
     - 57%
     - 58%
     - 58%
     - 58%

The worst endpoints after the tree are the same kind as on the RTL of d62d316: enables of the clock gates of the data banks' write-buffer entries and of their cloned gates. The worst path starts at the lookup pipeline's TG line register and runs through the tag slice's way compare (u_lookup.tg_line[15] to clkgate_clone_264, -232.3 ps on placement parasitics), not through the late slots. TNS is nearly twice that of grt-a-21 on revision A and three times on revision B, so the late slots leave many more paths near the limit. The global route of revision B keeps its overflow in the same region as grt-b-15.

The clock reports at SS:

.. code-block:: text

    grt-a-22  clock_report: clk  registers  19850 pins  late arrival  504.6 to  629.8 ps (mean  538.9, skew 125.2)
    grt-a-22  clock_report: clk  srams         20 pins  late arrival  509.4 to  568.9 ps (mean  533.4, skew  59.4)
    grt-b-16  clock_report: clk  registers  20270 pins  late arrival  513.8 to  637.5 ps (mean  547.4, skew 123.7)
    grt-b-16  clock_report: clk  srams         20 pins  late arrival  520.6 to  569.6 ps (mean  537.2, skew  48.9)

Neither revision is routed on this RTL.
