The ECO's first repair on route-a-13 (eco-a-12)
=============================================

eco-a-12 ran the ECO's first round of flow 042238c on route-a-13 (RTL 1c1c6b6, runs/grt_a_24.rst), on four threads beside route-b-7. Its route did not run: route-b-7 held up to 46 GB of memory through its first three iterations, and a second route beside it does not fit in the machine's 47 GB and 40 GB of swap, so there was no time left to route and sign off the ECO in this session. Revision A is finished from route-a-13 without it.

.. code-block:: text

    eco: before: func setup -102.6 ps, func hold -8.1 ps, shift hold -5.6 ps
    eco_clock: 13 clock nets over 55 ps, 20 buffers added, 3 drivers sized up
    eco_skew: 87 failing endpoints, 34 registers and clock gates given a clock delay, 53 left
    eco: repaired: func setup -2.8 ps, func hold 5.0 ps, shift hold 5.0 ps
    eco: 966 pins with new access points, wires taken off 0 more nets
    eco: 314 cells swapped in place, 491 cells added, moved or resized, 924 nets changed, wires taken off 13955 nets (315 neighbours' clock nets), 140446 kept

The clock repair reads each register clock pin's slew at SS on the extracted wires and splits a net over 55 ps. On route-a-12, with ICGx4 gates of up to 32 registers, it found 112 such nets, 109 of them driven by a gate at 110 to 135 ps (runs/eco_a_11.rst). On route-a-13, with ICGx8DC gates of at most 24 registers, it found 13: nine gate-driven nets of 16 to 18 registers at 56 to 64 ps, one tree leaf at 75 ps, and three leaves whose drivers it sized up.

The new access-point rule ran the router's pin access on the repaired placement: 966 pins had a preferred access point other than the route's, and every one of their nets had already lost its wires to the rule for the neighbours of changed cells, so the rule took no further net. Whether that leaves the route free of DRT-1231 is not known until an ECO route runs. Before the rule went in, the router's pin access on the routed database of the flow's gcd example on this kit (440 cells) gave all 1,170 pins the access point that the route had recorded. The same probe on route-a-13 found 552,711 of 556,019 pins with a recorded access point and was stopped before its pin access ended, to free memory for route-b-7.
