Revision A routed on this RTL (route-a-11)
=========================================

route-a-11 routed grt-a-21 (RTL and flow of d62d316) on 14 threads with ``ROUTE_WITH_OVERFLOW`` set for the global route's seven isolated units of overflow (runs/grt_a_21.rst). The ECO probe eco-a-8 ran beside it on one or two threads, and grt-b-15 for its first 20 minutes, so the machine swapped up to 15.6 GB during the 0th iteration.

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 70768.     (0th iteration, 19 min 46 s)
    [INFO DRT-0199]   Number of violations = 16107.     (1st, 22 min 51 s)
    [INFO DRT-0199]   Number of violations = 13897.     (2nd, 12 min 22 s)
    [INFO DRT-0199]   Number of violations = 796.       (3rd)
    [INFO DRT-0199]   Number of violations = 2.         (16th)
    [INFO DRT-0267] cpu time = 12:18:13, elapsed time = 01:06:09, memory = 3124.64 (MB), peak = 47764.67 (MB)
    route_passes: the route ends after 17 iterations with 2 violations

The route took 1 hour 6 minutes, against 1 hour 42 minutes for route-a-10. The two violations left are one M4 spacing marker each beside the free-list SRAMs of the allocator, on the same net:

.. code-block:: text

    violation type: Metal Spacing
        srcs: inst:u_alloc.gen_macro\[0\].u_free_list.u_macro net:net14601
        bbox = (64.8850, 65.7600) - (64.9720, 65.8080) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_alloc.gen_macro\[1\].u_free_list.u_macro net:net14601
        bbox = (64.8850, 65.8320) - (64.9720, 65.8800) on Layer M4

The ECO's route (eco-a-9) routes again from this database and repairs around any violation that it finds, so these markers are left to it.
