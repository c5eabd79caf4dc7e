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
