Both revisions on this RTL to the global route (grt-a-21, grt-b-15)
==================================================================

grt-a-21 and grt-b-15 built both revisions from synthesis with the RTL and flow of commit d62d316, which adds the write buffers' pointer step without a function (98604a0) and the TG bypass select cleared in reset (94c3c25) to the RTL of grt-a-20. Each ran on four threads to the tree and seven at the global route, side by side, with the ECO probes eco-a-7 and eco-a-8 beside them for most of the time (runs/eco_a_7.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - grt-a-20 (RTL 7c78a07)
     - grt-a-21
     - grt-b-15
   * - cells after placement
     - 141,578
     - 141,077 (14.9% SLVT)
     - 145,469 (14.6% SLVT)
   * - setup after placement
     - -64.1 ps
     - -116.0 ps
     - -120.7 ps
   * - delay buffers of the clock gate balancing
     - 843
     - 348
     - 293
   * - setup on the global routes (capacitance x1.2)
     - -281.1 ps
     - -279.3 ps
     - -377.5 ps
   * - after repair_design
     -
     - -230.2 ps
     - -260.9 ps
   * - after the setup repair
     - -163.0 ps
     - -162.2 ps
     - -159.4 ps
   * - after the hold repairs
     - -163.0 ps
     - -181.5 ps
     - -159.4 ps
   * - after the incremental route
     - -174.7 ps
     - -178.4 ps
     - -162.8 ps
   * - saved, after the swaps
     - -140.5 ps, TNS -21.1 ns
     - -167.0 ps, TNS -57.0 ns
     - -162.8 ps, TNS -26.2 ns
   * - hold, saved route
     - -11.2 ps
     - -21.2 ps
     - -5.0 ps
   * - overflow
     - 4
     - 7
     - 121 in 118 gcells
   * - area with the macros
     - 39,109 um2 (58%)
     - 38,561 um2 (57%)
     - 39,199 um2 (58%)
   * - register clock arrivals at SS
     - 523.0 to 682.4 ps (159.4)
     - 500.8 to 615.6 ps (114.8)
     - 547.3 to 668.7 ps (121.4)

The two RTL commits change no function, but synthesis and placement came out differently: setup after placement is about 50 ps worse on both revisions, and the balancing needed fewer delay buffers. On revision A the functional hold repair cost 19 ps of setup this time, and on revision B nothing. The swaps found nothing more on B.

grt-a-21's worst path runs from the input fb_rd_rsp_id[1] (560 ps of input delay) through the fill entries' id match into the enable of fill entry 14's clock gate. The gate's clock arrives at 365.1 ps, against a mean of 534 ps at the registers, so the path has 170 ps less than one that ends at a register, and the enable net's last gate, a NOR2x1 driving 24.5 fF, switches in 265 ps:

.. code-block:: text

    Startpoint: fb_rd_rsp_id[1] (input port clocked by clk)
    Endpoint: u_fill.gen_entry[14].u_gate.u_icg
         4   24.51  265.43  129.24 1665.76 ^ _133788_/Y (NOR2x1_ASAP7_75t_SL)
                       365.07 1615.07   clock network delay (propagated)
                                 -166.99   slack (VIOLATED)

B's overflow is one unit in each of 118 gcells, mostly at x 280 to 320 um between y 80 and 125 um (the north strip and the band's upper edge there) and at x 340 um, y 30 um in the south strip, against 43 on grt-b-14.

route-a-11 routes grt-a-21 with ``ROUTE_WITH_OVERFLOW`` set for its seven isolated units.
