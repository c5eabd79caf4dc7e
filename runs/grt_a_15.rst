Global routes toward the closure entry conditions
=================================================

These runs rebuilt both revisions from synthesis with the changes below, one group at a time, and judged each at the tree or the global route. The reference is this session's rebuild of grt-a-12 with the flow of 1edfbe1 (the same figures as in runs/grt_b_9.rst). Revision A throughout, six to eight threads a run.

Changes
-------

* RTL: the frame-buffer write data is driven from a register (``fb_wr_req_data``), loaded with the head of the write queue from a register copy of the queue's tail or from the new write, so that the port comes straight from a flip-flop. The fill queue registers the index set of its page (``fq_set``), so the index's early set select passes one 2:1 choice instead of two. The first form of the data register read the eviction slot through the head's own choice, which reaches the ``fb_wr_req_ready`` port, and became the worst path of grt-a-13 (-358.6 ps at the tree); the tail copy took it off.
* Clock tree: each SRAM is hung one level above a register leaf, so that it is clocked one buffer stage before the registers beside it (flow/cts.tcl). Every SRAM input needs 50 ps of hold, and at the leaf's own level the line-tag SRAM was clocked 68 ps after its write buffer's registers at FF. Hold repair then put two HB4xp67 cells on its address pins, 288 ps at SS on the worst setup path of grt-a-12 (u_lookup.la_line[1] to gen_tag[2] addr_in[6], -139.4 ps). Leaf nets whose driver stands over 30 um from its registers, or whose registers span over 60 um, get a BUFx12 at their registers (flow/clock_leaves.tcl); 19 to 32 nets a run.
* Global route: slew, capacitance, setup and hold are repaired again on the global routes' parasitics, then the changed nets are routed incrementally (flow/global_route.tcl).

Tried and taken out
-------------------

* ``remove_buffers`` after reading the netlist (place-a-12): ABC had buffered the high fanouts as chains of BUFx2 with ten loads each (eleven in series from u_alloc.ur_valid into the index in grt-a-12). With the 12,162 synthesis buffers removed, placement repair inserted 19,912 buffers and setup after placement was -696 ps, against -98 ps.
* Signal wire capacitance scaled by 1.35 to the extraction of route-b-4, with 20% slew and capacitance margins in placement repair (grt-a-13) or none (grt-a-13m): placement inserted 9,573 or 6,569 buffers against 3,415, 1.6 to 2.8 points of utilization, which revision B cannot spend under its 55% limit. The margin changed setup after placement by 6 ps.
* Sink clusters of 16 registers within 30 um in place of 20 within 40 (grt-a-13): the register clock arrivals spread 175.7 ps against 152.1 at the tree.
* Soft placement blockages over both strips at data bank 1's pin edge (grt-a-14): the overflow moved east of them, 138 of 175 at x 360 to 400 um in the south strip.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - grt-a-12 (rebuilt)
     - grt-a-14 (bank blockages)
     - grt-a-15
   * - setup after placement (ideal clocks)
     - -98.2 ps
     - -98.8 ps
     - -70.7 ps
   * - setup at the tree, register arrival spread
     - -240.6 ps, 152.1 ps
     - -138.8 ps, 171.2 ps
     - -261.5 ps, 167.9 ps
   * - SRAM mean clock arrival against the registers' (SS)
     - 486.3 against 447.8 ps
     - 458.0 against 450.7 ps
     - 454.6 against 441.3 ps
   * - hold buffers before global routing
     - 5,750
     - 4,527
     - 4,886
   * - global-route overflow
     - 40
     - 175
     - 22
   * - setup on global-route parasitics, before their repair
     - -124.7 ps
     - -316.8 ps
     - -160.7 ps
   * - after repair on global-route parasitics
     - not run
     - -95.3 ps (stopped in its hold repair)
     - -55.1 ps, 42 endpoints
   * - slew violations found on global-route parasitics (10% margin)
     - not run
     - 826, 1,628 buffers
     - 658, 1,316 buffers (0.8% of area)
   * - saved global route: overflow, setup, hold
     - 40, -124.7 ps (TNS -4,331 ps), -19.1 ps
     - not saved
     - 16 in 16 gcells, -68.9 ps (TNS -1,366 ps), +0.8 ps
   * - register clock arrivals at SS on the saved route
     - 407.0 to 545.4 ps (138.4 ps)
     - not saved
     - 435.7 to 546.0 ps (110.3 ps)
   * - utilization at the global route
     - 54% (36,524 um2)
     - not saved
     - 54.6% (37,015 um2)

grt-a-15's worst paths on its saved route are the new tail copy of the write data (u_fill.u_write.tail_data[118], -68.9 ps, through the eviction slot's 4:1 choice) and the index's IX-stage read (u_lookup.u_index.ix_read_valid[0], -66.3 ps). Its route started with ROUTE_WITH_OVERFLOW, whose text gives the 22 overflow of the route before the repair.

grt-a-15's first incremental route after the repair stopped with GRT-0232 (congestion too high), because the incremental route did not allow congestion; it runs again with ``-allow_congestion`` and five rip-up iterations, as the ECO's incremental route does.

Revision B
----------

grt-b-11, with grt-a-15's flow before that fix: 409 overflow, 389 of it at x 340 to 380 um in the south strip and the band above it, and setup -380.3 ps on global-route parasitics before their repair, -96.8 ps after it. Its register clock arrivals spread 231.2 ps at the tree (426.6 to 657.9 ps). Some gated branches arrive up to 200 ps after the ungated registers' mean (u_lookup and u_fill gates, 677 to 727 ps at SS with the platform's clock wire estimate), and the clock gate balancing only delays gates that arrive early, so both its rounds left one gate 152 ps from the target. B was not routed on this RTL.

Not met
-------

The entry conditions for a detailed route are not met by grt-a-15: overflow is 16, not zero, and setup is -68.9 ps on global-route parasitics, not within -20 ps. It was routed (route-a-8) because the session's time left no further pass at the global route. Revision A's utilization rose 0.6 points with the repair on global-route parasitics; the same cost would take revision B past its 55% limit. The correlation of the global-route estimate with extraction waits for the route.

route-a-8
---------

grt-a-15's database was routed on 14 threads with ROUTE_WITH_OVERFLOW given: 17 iterations in 1 hour 20 minutes (22:32 to 23:52), no router violation left. Memory peaked at 45.5 GB of the machine's 47 GB, with under 1 GB swapped. It was finished without the ECO (``make ECO=skip gds``). The final stage's report on its extraction::

    worst slack max -146.70
    worst slack min -28.96
    tns max -11865.29
    clock_report: clk  registers  18363 pins  late arrival  431.2 to  547.2 ps (mean  478.4, skew 116.0)

Against route-a-7 (runs/route_a_7.rst) setup improved from -196.7 to -146.7 ps and TNS from -20.3 to -11.9 ns, the register clock spread narrowed from 146.2 to 116.0 ps, and hold went from -17.7 to -29.0 ps. The worst setup paths end at the index's set reads (u_lookup.u_index.early_valid[3], ix_read_valid[0], u_lookup.ix_page_busy).

Correlation of the global-route estimate with extraction, from ``runs/probes/correlation.py`` on grt-a-15's estimate (``estimate_parasitics -global_routing -spef_file``) against route-a-8's extraction (6_final.spef), 135,845 nets::

    extracted cap (fF)  nets    cap ratio p10 / median / p90    res ratio p10 / median / p90
         0 to 2        103284     0.30 /  0.67 /  1.06     0.48 /  0.69 /  0.94
         2 to 5         10787     0.87 /  1.07 /  1.24     0.81 /  0.93 /  1.07
         5 to 10         9282     0.91 /  1.12 /  1.28     0.84 /  0.95 /  1.09
        10 to 20         9233     1.01 /  1.18 /  1.34     0.89 /  0.97 /  1.10
        20 to 50         3233     1.08 /  1.23 /  1.35     0.93 /  1.00 /  1.11
        50 to up           26     1.13 /  1.26 /  1.40     0.94 /  0.97 /  1.03

The long nets, which set the slew misses, carry 18 to 26% more capacitance than the global-route estimate, and their resistance matches it. A capacitance scale of about 1.2 on the layers for the repair on global-route parasitics, or a capacitance margin of that size there, is the correction that these figures support. The ECO and the sign-off run had not finished when this record was written.
