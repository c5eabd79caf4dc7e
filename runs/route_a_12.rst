Revision A routed with direct-driven clock gates (route-a-12)
=============================================================

route-a-12 routed grt-a-23 (RTL 1c1c6b6, flow 9d34048) on 14 threads, with ``ROUTE_WITH_OVERFLOW`` set for the global route's 30 overflow, each one track over capacity in a gcell of its own (runs/grt_a_23.rst). Nothing else ran beside it.

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 72588.     (0th iteration, 20 min 10 s)
    [INFO DRT-0199]   Number of violations = 18747.     (1st)
    [INFO DRT-0199]   Number of violations = 16197.     (2nd)
    [INFO DRT-0199]   Number of violations = 1915.      (3rd)
    [INFO DRT-0199]   Number of violations = 0.         (16th)
    [INFO DRT-0267] cpu time = 14:52:27, elapsed time = 01:25:09, memory = 3096.17 (MB), peak = 47825.92 (MB)
    route_passes: the route ends after 17 iterations with 0 violations

The route is clean. It took 1 hour 25 minutes, against 1 hour 6 minutes for route-a-11, and held up to 47.8 GB in each of its first iterations, so it needs the machine to itself while they run.
