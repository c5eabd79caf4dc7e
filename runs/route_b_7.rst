Revision B routed on the mended RTL (route-b-7)
===============================================

route-b-7 routed grt-b-18 (RTL 1c1c6b6, flow 042238c, runs/grt_a_24.rst) on 12 threads, with ``ROUTE_WITH_OVERFLOW`` set for the global route's 33 overflow, each one track over capacity in a gcell of its own. It started while route-a-13 was in its 7th iteration, and the ECO's repair of eco-a-12 ran beside its first iterations on four threads.

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 79513.     (0th iteration)
    [INFO DRT-0199]   Number of violations = 21831.     (1st)
    [INFO DRT-0199]   Number of violations = 18391.     (2nd)
    [INFO DRT-0199]   Number of violations = 1921.      (3rd)
    [INFO DRT-0199]   Number of violations = 0.         (16th)
    [INFO DRT-0267] cpu time = 20:16:38, elapsed time = 02:19:27, memory = 2911.68 (MB), peak = 44375.48 (MB)
    route_passes: the route ends after 17 iterations with 0 violations

The route is clean. Revision B was finished from it without the ECO (``ECO=skip``) and signed off in signoff-b-6. Fill, the final database and the GDS took 5 minutes.

The layout picture runs/fillet_cta_quota_route.png is drawn from the final database by flow/layout_image.py.
