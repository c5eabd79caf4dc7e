Revision B routed on the RTL of d62d316 (route-b-6)
==================================================

route-b-6 routed grt-b-15 (RTL and flow of d62d316, runs/grt_a_21.rst gives both global routes) with ``make LEVEL=fillet_cta_quota NUM_CORES=10 route`` at commit bd38019. ``ROUTE_WITH_OVERFLOW`` named the global route's 121 overflow in 118 gcells, in two spots (x 280 to 320 um, y 80 to 125 um, and x 340 um, y 30 um). The ECO repair of revision A, its analysis sessions and from the 1st iteration on its ECO route and a synthesis ran beside it, and the machine swapped up to 15 GB.

.. code-block:: text

    Number of violations by iteration, 0th to 16th:
    80940 23459 20483 3297 1527 936 639 552 420 371 266 179 99 52 37 36 36
    [INFO DRT-0267] cpu time = 16:08:28, elapsed time = 02:19:35, memory = 1721.13 (MB), peak = 47812.97 (MB)
    route_passes: the route ends after 17 iterations with 36 violations

The 0th iteration took about 35 minutes and the 1st about 55, on 10 threads with revision A's ECO route beside it for the end of the route. The 36 violations are 18 metal spacings, 14 shorts and 4 end-of-line markers, all at x 303 to 321 um, y 116 to 126 um, inside the larger spot of global-route overflow. The ECO's route routes again from this database and repairs around any violation that it finds.
