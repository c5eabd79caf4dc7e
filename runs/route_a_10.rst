Revision A routed on the mended RTL (route-a-10)
================================================

route-a-10 routed grt-a-20 (RTL 7c78a07, flow 24de414) on 14 threads with ``ROUTE_WITH_OVERFLOW`` set, since the global route kept one unit of overflow in each of 4 gcells in the south strip. route-b-6 had been stopped to give it the machine (runs/grt_a_20.rst).

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 74102.     (0th iteration)
    [INFO DRT-0199]   Number of violations = 19405.     (1st)
    [INFO DRT-0199]   Number of violations = 208.       (7th)
    [INFO DRT-0199]   Number of violations = 0.         (16th)
    [INFO DRT-0267] cpu time = 16:56:31, elapsed time = 01:41:48, memory = 3041.26 (MB), peak = 47654.82 (MB)
    route_passes: the route ends after 17 iterations with 0 violations

The first three iterations ran beside bench builds and sign-off's function checks, and the machine swapped up to 9 GB while the route held 47 GB, so the elapsed time is longer than route-a-9's 1 hour 26 minutes.

On the ECO stage's extraction of the routed wires (5_3_eco.log):

.. code-block:: text

    eco: before: func setup -173.1 ps, func hold -11.0 ps, shift hold -14.4 ps

The global route read -140.5 ps of setup with capacitance scaled by 1.2, so the extraction is 32.6 ps worse than that estimate. Hold is -11.0 ps, against -37.2 ps on route-a-9.

ECO repair (eco-a-6)
--------------------

``make LEVEL=fillet_cta NUM_CORES=14 eco`` on route-a-10, with the ECO of commit 24de414. Its neighbour rule keeps the wires of the 3,723 clock nets, and it repairs hold with 15 ps of margin. From 5_3_eco.log:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extraction of route-a-10
     - setup -173.1 ps (180 endpoints), hold -11.0 ps functional and -14.4 ps in shift mode
   * - clock leaves
     - 10 clock nets over 55 ps, 6 buffers added, 7 drivers sized up
   * - threshold-voltage swaps alone
     - -125.2 ps (454 cells)
   * - repair_design
     - 233 slew violations, 245 buffers, setup then -139.3 ps
   * - setup repair
     - -13.6 ps, 25 endpoints left
   * - hold, both modes
     - functional -12.6 ps (TNS -23.2 ps) to +15.0 ps with 3,240 hold buffers on 3,478 endpoints inside the margin, then 4 more in shift mode
   * - wires taken off
     - 45,824 nets, 7,176 of them changed; 106,373 nets keep their wires

The margin that was meant to cover the ECO's own route made the repair insert 3,240 hold buffers, against 506 in eco-a-5 with 5 ps. Most of the endpoints met hold already and sat within 15 ps of it, so the ECO's route takes the wires off three times as many nets as eco-a-5's. The repair sees the new nets without parasitics (EST-0027, wire load models), which is one reason why the route can move their slack.

The ECO's route ran on 14 threads. Its 0th iteration took 35 minutes and left 120,757 violations, and the 1st iteration left 14,907. Forty percent into the 2nd iteration, 1 hour 5 minutes in, the router stopped:

.. code-block:: text

    [ERROR DRT-1231] Pin u_lookup.gen_bank\[3\].u_bank.gen_entry\[0\].u_gate.u_icg/CLK does not have access point
    route_retry: DRT-1231 on u_lookup.gen_bank\[3\].u_bank.gen_entry\[0\].u_gate.u_icg/CLK - taking the wires off 1 pins' nets
    route_unroute: clknet_delay_628 (pin u_lookup.gen_bank\[3\].u_bank.gen_entry\[0\].u_gate.u_icg/CLK)

The pin is a clock gate's clock input on a clock net that the new rule kept routed, beside cells that the ECO moved. route_retry.sh took that net's wires off and started the route again from its 0th iteration. The session ended before that route finished. The slack after the ECO's route, and so the effect of the kept clock nets and of the 15 ps margin on hold, was not measured. Two changes to try next follow from this run: a hold margin near 5 ps, which keeps the ECO near eco-a-5's size, and taking off the wires of a neighbour's clock net only where its pin lies within the reach of a moved cell.
