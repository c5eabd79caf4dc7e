Revision A built from an empty build folder and run through sign-off, revision B to its detailed route's 2nd iteration (grt-a-25, grt-b-19, route-a-14, route-b-8, signoff-a-11)
================================================================================================================================================================================

Revision A was built from an empty build folder on a new machine and run through sign-off, which ended SIGNOFF OPEN; revision B was built from the same folder to its detailed route's 2nd iteration. Commit 495a4d8 was checked out: RTL of 1c1c6b6, flow of 042238c with the detailed route's entry condition (flow/route_gate.tcl), the route lock and the default ``ECO=skip``. The steps are those of ``make signoff``, with the two levels side by side instead of one after the other:

.. code-block:: text

    make LEVEL=fillet_cta NUM_CORES=8 grt              beside   make LEVEL=fillet_cta_quota NUM_CORES=7 grt
    make LEVEL=fillet_cta NUM_CORES=14 SIGNOFF_JOBS=6 signoff-level
    make LEVEL=fillet_cta_quota NUM_CORES=12 SIGNOFF_JOBS=12 ROUTER_LOCK= signoff-level
    scripts/check_layout.sh

Revision A's chain was first started with ``SIGNOFF_JOBS=3`` and restarted with six sign-off threads once its route had ended, which ran its final stage again. Revision B's route waited on the route lock until route-a-14 was in its 12th iteration, past the three iterations that hold most memory; its chain was then started again with the lock turned off (``ROUTER_LOCK=``), so that its route ran beside the last iterations of route-a-14.

Synthesis to the global route
-----------------------------

Synthesis took 4 minutes, the floorplan under a minute, placement 6 minutes, the tree 7 minutes and the global route with its repairs 1 hour 2 minutes on revision A (8 threads) and 59 minutes on revision B (7 threads). Every figure equals that of grt-a-24 and grt-b-18 (runs/grt_a_24.rst), which were built with the same thread counts:

.. code-block:: text

    grt-a-25  clock_balance: round 2, worst gate 43.5 ps from the target, 1524 delay buffers
    grt-a-25  global_route: after the global route: setup -290.4 ps, hold -10.5 ps
    grt-a-25  global_route: after threshold-voltage swaps: setup -103.6 ps, hold -1.8 ps
    grt-a-25  global_route: 31 congested gcells, 31 overflow
    grt-a-25  clock_report: clk  registers  19851 pins  late arrival  549.0 to  652.9 ps (mean  575.6, skew 103.9)
    grt-b-19  clock_balance: round 2, worst gate 49.0 ps from the target, 1541 delay buffers
    grt-b-19  global_route: after the global route: setup -223.0 ps, hold -46.7 ps
    grt-b-19  global_route: after threshold-voltage swaps: setup -123.6 ps, hold -6.2 ps
    grt-b-19  global_route: 33 congested gcells, 33 overflow
    grt-b-19  clock_report: clk  registers  20271 pins  late arrival  548.3 to  716.5 ps (mean  574.6, skew 168.2)

The saved global routes' TNS is -21.2 ns on revision A and -28.0 ns on revision B.

Detailed route
--------------

Both routes passed the entry condition on the global route's single-track overflow:

.. code-block:: text

    route-a-14  route_gate: the global route left 31 overflow, one track in each of 31 gcells (at most 40)
    route-b-8   route_gate: the global route left 33 overflow, one track in each of 33 gcells (at most 40)

route-a-14 ran on 14 threads for 2 hours 16 minutes, alone until its 12th iteration and beside route-b-8 after it. Its violation counts after each iteration:

.. code-block:: text

    73088  19008  16734  2077  1124  781  587  437  343  256  122  89  69  69  8  8  3
    [INFO DRT-0267] cpu time = 18:15:14, elapsed time = 02:15:55, memory = 2008.94 (MB), peak = 47847.52 (MB)
    route_passes: the route ends after 17 iterations with 3 violations

The counts that runs/grt_a_24.rst gives for route-a-13 (73,088 after the 0th, 19,008 after the 1st, 8 after the 15th and 3 at the end) are the same, and so are the three violations, at x 303.8 um, y 117 to 118 um: an M2 short between nets _063731_ and net17129 and two M3 spacings to VSS by nets _078330_ and net2571 (5_2_route_drc.rpt). Fill, the final database and the GDS took 6 minutes. The final stage's report on its extraction reads setup -102.6 ps (TNS -4.04 ns) and hold -14.4 ps.

route-b-8 ran on 12 threads beside route-a-14's last iterations and revision A's sign-off. Its 0th iteration took 38 minutes and left 79,513 violations, and its 1st 21,831, the counts of route-b-7 (runs/route_b_7.rst). The machine swapped up to 11 GB during its 1st iteration. It was stopped in its 2nd iteration, 1 hour 35 minutes after it started, because its end and the sign-off after it would not have fitted in the working session; no pass database was written, so a later build routes revision B from its global route.

Sign-off of revision A (signoff-a-11)
-------------------------------------

``make LEVEL=fillet_cta NUM_CORES=14 SIGNOFF_JOBS=6 signoff-level`` ran ``signoff run signoff/fillet_cta.toml -j 6 --record`` on route-a-14's final database, GDS and netlist, with the scan shift, four-state and lockstep checks beside it. It took 1 hour 43 minutes, its first hour beside route-b-8, and the recipe exited 0:

.. code-block:: text

    OPEN  lvs          6 of 7 items passed, 3535 s
            fail shorts: 1 shorts: _063731_ to net17129
    OPEN  electrical   7 of 13 items passed, 4009 s
            fail slew/func/SS: 203 pins over; worst _240296_/B2 0.4071 ns (at most 0.32)
    OPEN  slack        32 of 39 items passed, 4027 s
            fail setup/func/SS: -0.10258 ns (at least 0), u_fill.fq_entry[1]$_DFFE_PP_/QN to u_lookup.ix_page_busy$_DFF_P_/D; 214 of 42011 endpoints miss, by 4.498 ns in all
            fail hold/func/SS: -0.011137 ns (at least 0), scan_in[15] to u_lookup.u_index.mapped_bits[669]$_SDFFE_PN0P_/SI
            fail hold/shift/SS: -0.026891 ns (at least 0), scan_en to u_regs.u_bridge.error_q$_SDFFE_PP1P_/SE
    PASS  drc          3 of 3 items passed, 4514 s
    PASS  mutants      2 of 2 items passed, 4614 s
    OPEN  clocks       14 of 16 items passed, 5188 s
            fail slew/func/TT: 64.763 ps (at most 60), u_lookup.u_index.valid_bits[273]$_SDFFE_PN0P_/CLK; 6 of 19938 pins over
    OPEN  routing      4 of 7 items passed, 6211 s
            fail rules/Short/M2: 1 ... _063731_ and net17129 at 303.903 117.837 um
            fail rules/Metal_Spacing/M3: 2 ... VSS and _078330_ at 303.832 117.163 um, VSS and net2571 at 303.832 118.260 um
    SIGNOFF OPEN fillet_cta (not signed off): 23 passed; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

    scan_shift: all 16 chains shift                                             (394 s)
    four_state: every control output known after reset                           (97 s)
    lockstep: PASS fillet_cta on build/fillet_cta/6_final.v: 12158 clk and 1524 pclk cycles, 259920 port samples:
      254851 known and equal, 0 netlist unknown, 5069 RTL unknown, 0 mismatches, 0 other failures   (835 s)

Every open item is a row of signoff/pending, and each figure equals the one that signoff-a-10 read on route-a-13. The mutant check caught 48 of 51 mutants, and sign-off proved one equivalent; the two survivors are those of signoff-a-9. ``--record`` wrote revision A's 25 figures to runs/signoff.csv. The layout picture runs/fillet_cta_route.png, drawn again from route-a-14's final database by flow/layout_image.py, is the same file byte for byte.

Not run in this build: revision B's route and everything after it, ``scripts/check_layout.sh`` (it reads both revisions' final databases), ``make handoff`` and ``signoff run --release``.
