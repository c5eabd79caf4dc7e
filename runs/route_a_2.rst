Detailed routing of revision A from the M6 change
================================================

Detailed routing started from grt-a-8, which keeps 121 global-route overflow in 116 gcells against grt-a-5's 1,223, on eight threads with the stage's bound of 24 iterations. The stage placed 206,000 decaps and fillers first, as before.

A first start with glibc's malloc held to two arenas (MALLOC_ARENA_MAX=2), meant to cut the router's memory, ran its eight threads on about four cores, with 18 million voluntary context switches in 37 minutes of pin access, and was stopped. Without it, pin access took 15.7 minutes.

The 0th iteration took 74 minutes and left 70,637 violations, 9% fewer than route-a-1's 77,341::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    914      0    656      0    138      0     45      0
    EOL                  0      0   4485      0   1380      0    775      0     67      0     24      0      2
    Metal Spacing      133      0   1942      0   4179      0   1406      0     84      0     61      0      2
    Recheck             18      0   5150      0   4002      0   1380      0    374      0     90      0     12
    Short                0      1   7177    319   2304     56   2080     54    839     20    305      4     17
    eolKeepOut           0      0  21330      0   4452      0   3771      0    477      0    102      0      6

The M6 change cut the global-route overflow tenfold, but the router's first-pass violations hardly moved, because they are local: end-of-line keep-outs, shorts and spacing on M2 and M3 where cells' pins are reached, not the long-way buses on M6. Shorts on M6 fell from 664 to 305.

The router's memory grew with the layout it had covered, not with its threads: 19.0 GB at 10% of the 0th iteration, 32.9 GB at 20% and 47.5 GB at its end, against route-a-1's 47.7 GB on fourteen threads. In the 1st iteration the process spilled another 24 GB into swap, and the machine ran at about half its cores. That iteration had not ended after 111 minutes, when the run was stopped so that the session's work could land. The stage writes its database only at its end, so nothing of the route was kept.

.. list-table::
   :header-rows: 1

   * - figure
     - route-a-1
     - route-a-2
   * - global-route overflow at the start
     - 1,223
     - 121
   * - threads
     - 14
     - 8
   * - 0th iteration
     - 47 min, 77,341 violations
     - 74 min, 70,637 violations
   * - memory at the 0th iteration's end
     - 47.0 GB (peak 47.7 GB)
     - 47.5 GB
   * - 1st iteration
     - 60 min, 23,446 violations
     - not ended after 111 min, 24 GB in swap

Not run: the routing stage's end, the ECO, the final database and sign-off of this layout.

Two changes follow for the next route. The stage should end after a few iterations and write its database, with a second stage that continues from it, so that a route can span sessions and its progress is kept. And the router's memory must come down, since every route, ECO and sign-off on this machine waits for it: the probe runs/probes/route_memory.tcl measures the router's memory on the same guides without the 206,000 decaps and fillers. They are not the cause: without them, on eight threads beside a sign-off mutant check, the router held 26.9 GB seven minutes into its 0th iteration and 35.8 GB after twelve, against 19.0 GB after six and 32.9 GB after thirteen with them. Pin access took 11.4 minutes without them. The probe was stopped there.
