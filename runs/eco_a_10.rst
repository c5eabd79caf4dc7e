Second ECO round on eco-a-9's database (eco-a-10)
================================================

eco-a-10 is the first run of the ECO's second round, on revision A's final database of eco-a-9 (route-a-11, RTL of d62d316, runs/eco_a_9.rst). The repair and route ran with the flow of commit bca66b2, the reports, fill and GDS with the flow of 6fe20a8 and the RTL of d62d316. Since the ECO scripts changed after eco-a-9, each command named the stamps of the stages that had already run, so that make went on from them and did not repeat them:

.. code-block:: text

    make LEVEL=fillet_cta NUM_CORES=4 eco2-repair ECO_REPAIR_HASH=... ECO_HASH=...        (bca66b2)
    make LEVEL=fillet_cta NUM_CORES=8 eco2 ECO_REPAIR_HASH=... ECO_HASH=...               (bca66b2)
    make LEVEL=fillet_cta NUM_CORES=6 ECO_REPAIR_HASH=703db48df9de3454 ECO_ROUTE_HASH=acb7a8c0728a84d0 \
      ECO2_REPAIR_HASH=df58068623db96d0 ECO2_ROUTE_HASH=133b84ecf43f93dd gds                  (6fe20a8, RTL of d62d316)

A build from scratch with the current flow repeats the first round with the scripts of the second round's commit, so its results can differ from these.

Repair
------

From 5_4_eco2.log and 5_4_eco2_repair.txt. The round repairs setup by flavours and sizes alone, with 10 ps of margin, so that the nets it touches keep their extracted parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extraction of eco-a-9 (both corners in one session)
     - setup -93.5 ps, hold -41.3 ps functional and +1.1 ps in shift mode
   * - useful-skew buffer taken off data bank 7's SRAM clock pin
     - eco_skew_1116225
   * - threshold-voltage swaps
     - -54.0 ps on 252 endpoints (68 cells)
   * - sizes and flavours
     - -26.8 ps on 141 endpoints (71 cells, 20 of them larger)
   * - useful skew
     - 86 failing endpoints, 25 registers and clock gates delayed, 61 left
   * - sizes and flavours again
     - -19.0 ps on 107 endpoints
   * - hold, both modes
     - +5.1 ps with 60 hold buffers
   * - final sizes and flavours
     - -13.7 ps on 67 endpoints, worst at the enable of clkgate_clone_3
   * - wires taken off
     - 3,019 nets, 202 of them changed and 127 neighbours' clock nets; 151,136 keep their wires

The 61 endpoints left by the skew step are mostly port registers of the frame-buffer write tail whose clocks would arrive more than 30 ps after the mean.

Route
-----

The route ran on 8 threads, with route-b-6's last iterations and B's first ECO repair beside it, and the machine swapped up to 15 GB. It passed without a DRT-1231 stop, where eco-a-9's route stopped three times. The neighbour rule now takes in the rows above and below within 1 um.

.. code-block:: text

    Number of violations by iteration: 12975 792 392 28 7 6 6 0
    [INFO DRT-0267] cpu time = 05:33:33, elapsed time = 00:53:07, memory = 3396.66 (MB), peak = 44525.58 (MB)

Report
------

.. code-block:: text

    eco: after: func setup -95.0 ps, func hold 4.5 ps, shift hold 4.5 ps
    eco: taken, router violations 0 to 0, shortfall 134.8 to 95.0 ps; worse: func setup -93.5 to -95.0 ps

The first report of this route kept the first round's database, because its rule took the worst of the three figures. The rule now sums the misses, and the report is a stage of its own. The final stage's report, on one corner (6_final_report.txt):

.. code-block:: text

    worst slack max -60.91
    worst slack min -6.94
    tns max -422.25
    clock_report: clk  registers  19655 pins  late arrival  467.3 to  590.2 ps (mean  499.9, skew 122.9)
    clock_report: clk  srams         20 pins  late arrival  474.2 to  520.6 ps (mean  485.8, skew  46.4)

Setup misses at seven registers of the frame-buffer write tail's data (u_fill.u_write.tail_data[117] to [123], -60.9 to -58.6 ps) and at data bank 7's SRAM address (-6.3 ps), and nowhere else. Their paths start at the input fb_wr_req_ready, whose fanout enables about 160 registers. On the routed database a BUFx16f of that fanout drives 40 fF through 130 ps of wire, which a repair by sizes alone cannot shorten. The latest SRAM clock arrival is back to 520.6 ps from 662.9 ps in eco-a-9.

The ECO's own figures differ between one session with both corners and one with the slow corner alone: on this database the worst setup reads -95.0 ps with both corners loaded and -60.9 ps at the slow corner alone, for the same path, and hold at SS reads +4.5 and -6.9 ps. The input delays are counted from the mean clock arrival, which the session with both corners takes differently. Sign-off loads one corner at a time (runs/signoff_a_8.rst).

The layout picture runs/fillet_cta_route.png was drawn from this final database and has since been replaced by that of the latest route.

Project checks on the final netlist
-----------------------------------

Run in the same checkout on build/fillet_cta/6_final.v:

.. code-block:: text

    scan_shift: all 16 chains shift                                             (212 s)
    four_state: every control output known after reset                           (31 s)
    lockstep: PASS fillet_cta on build/fillet_cta/6_final.v: 11786 clk and 1477 pclk cycles, 251959 port samples:
      246890 known and equal, 0 netlist unknown, 5069 RTL unknown, 0 mismatches, 0 other failures   (458 s)
