Where the global-route stage loses slack (grt-a-19)
===================================================

grt-a-19 rebuilt revision A from synthesis with the RTL and flow of commit e5cd28d, on seven threads, with the global-route stage printing the worst slack after each of its steps (commit f2a2fad). Placement was the same as grt-a-18's (130,014 cells, 14.9% SLVT). The earlier runs' saved route read about 100 ps below the last figure of the stage's setup repair, and the hold repairs, with -allow_setup_violations, were the first suspect, since grt-a-16's worst path carried three hold cells.

The repairs run on the global routes with M2 to M7 capacitance scaled by 1.2. From 5_1_grt.log:

.. code-block:: text

    global_route: after the global route: setup -367.5 ps, hold -21.4 ps
    global_route: after repair_design: setup -271.7 ps, hold -23.1 ps
    global_route: after setup repair: setup -137.6 ps, hold -23.1 ps
    global_route: after functional hold repair: setup -137.6 ps, hold 10.0 ps
    global_route: after shift hold repair: setup -137.6 ps, hold 10.0 ps
    global_route: after the incremental route: setup -249.0 ps, hold -6.9 ps
    global_route: 16 congested gcells, 16 overflow

The hold repairs cost no setup. The loss comes with the legalization of the repairs' cells and the incremental route that follows it (-137.6 to -249.0 ps, TNS -22.0 ns). The saved route's worst paths run through synthesis buffers of x2 and x3 driving 25 to 45 fF at 140 to 250 ps of slew, which the repair had judged on its own estimate of each changed net.

A probe read the saved database, routed it again incrementally with the same scaling and ran a setup repair by threshold-voltage swaps alone, which moves no cell and leaves every route valid:

.. list-table::
   :header-rows: 1

   * - figure
     - saved route
     - after the swaps
   * - setup
     - -249.0 ps
     - -135.5 ps
   * - TNS
     - -22.0 ns
     - -6.7 ns
   * - hold (functional, FF)
     - -11.1 ps (probe's route)
     - -11.1 ps

The swaps became the stage's last step (commit d6a0ee3). The run was not routed in detail. Its register clock arrivals at the saved route spread from 509.3 to 635.4 ps (126.1 ps) at SS.
