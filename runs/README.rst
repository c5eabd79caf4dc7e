Fillet-CTA runs
===============

Each row is one run of the flow. Timing is at the slow corner (SS, 0.63 V, 100 C) in the functional mode, with 5% OCV and 40 ps setup uncertainty, on placement parasitics and ideal clocks unless the stage says otherwise. Area is the standard-cell area without the macros. A record of each run that decided something is kept beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-a-1
     - fillet_cta
     - trial netlist
     - synthesis
     - 102,711
     -
     -
     -
     -
     -
     - 13,175
     - place_a_1
   * - place-a-1
     - fillet_cta
     - trial netlist
     - placement, test controls free
     - 120,224
     - -4.23
     - -14,856
     - not run
     - not run
     - not run
     - not read
     - place_a_1
   * - place-a-2
     - fillet_cta
     - trial netlist
     - placement, repair unfinished
     - 120,224
     - -1.57
     - -6,614
     - not run
     - not run
     - not run
     - not read
     - place_a_1
   * - place-a-3
     - fillet_cta
     - trial netlist
     - placement, 100 repair passes
     - 118,887
     - -1.20
     - not read
     - not run
     - not run
     - not run
     - 17,927
     - place_a_1
   * - synth-b-1
     - fillet_cta_quota
     - trial netlist
     - synthesis
     - 110,478
     -
     -
     -
     -
     -
     - 13,974
     -
   * - synth-a-2
     - fillet_cta
     - 4ee0e57
     - synthesis
     - 118,011
     -
     -
     -
     -
     -
     - 14,630
     - place_a_2
   * - place-a-4
     - fillet_cta
     - 4ee0e57
     - placement, 100 repair passes
     - 122,617
     - -0.73
     - -807
     - not run
     - not run
     - not run
     - not read
     - place_a_2
   * - synth-b-2
     - fillet_cta_quota
     - 4ee0e57
     - synthesis
     - 123,348
     -
     -
     -
     -
     -
     - 15,217
     -
   * - synth-a-3
     - fillet_cta
     - a9c3275
     - synthesis
     - 119,699
     -
     -
     -
     -
     -
     - 14,839
     - place_a_3
   * - place-a-5
     - fillet_cta
     - a9c3275
     - global placement at density 0.60
     -
     -
     -
     -
     -
     -
     -
     - place_a_3
   * - place-a-6
     - fillet_cta
     - 81c1c31
     - placement, density 0.65, 100 repair passes
     - 122,983
     - -0.73
     - -717
     - not run
     - not run
     - not run
     - 17,286
     - place_a_3
   * - synth-b-3
     - fillet_cta_quota
     - 047de60
     - synthesis
     - 124,100
     -
     -
     -
     -
     -
     - 15,334
     -
   * - synth-a-4
     - fillet_cta
     - 4aceaff
     - synthesis
     - 123,574
     -
     -
     -
     -
     -
     - 15,226
     - place_a_7
   * - synth-b-4
     - fillet_cta_quota
     - 4aceaff
     - synthesis
     - 127,243
     -
     -
     -
     -
     -
     - 15,647
     - place_a_7
   * - place-a-7
     - fillet_cta
     - 4aceaff
     - placement, new outline 522.72 x 129.60 um
     - 126,823
     - -0.033
     - -0.30
     - not run
     - not run
     - not run
     - 17,695
     - place_a_7
   * - place-b-1
     - fillet_cta_quota
     - 4aceaff
     - placement, outline of revision A
     - 130,042
     - -0.099
     - -6.53
     - not run
     - not run
     - not run
     - 18,082
     - place_a_7
   * - cts-a-1
     - fillet_cta
     - f970a54
     - clock tree, hold repaired at both corners
     - 148,061
     - -0.051
     - -0.12
     - -0.031 (18,587 buffers)
     - not run
     - not run
     - 19,315
     - cts_a_1
   * - cts-b-1
     - fillet_cta_quota
     - f970a54
     - clock tree, hold repaired at both corners
     - 152,856
     - -0.106
     - -9.35
     - -0.051 (20,129 buffers)
     - not run
     - not run
     - 19,817
     - cts_a_1
   * - grt-a-1
     - fillet_cta
     - 5eb660d
     - global routing, not finished (maze routing after 50 min); place-a-7 alone with ten congestion iterations: 739 overflow
     - 130,457
     -
     -
     - not run
     - 739 (place-a-7)
     - not run
     -
     - grt_a_1
   * - grt-b-1
     - fillet_cta_quota
     - 5eb660d
     - global routing, not finished (maze routing after 50 min)
     -
     -
     -
     - not run
     - not reported
     - not run
     -
     - grt_a_1
   * - place-a-8
     - fillet_cta
     - b641075
     - placement, pool ages as ranks
     - 122,584
     - -0.233
     - -28.5
     - not run
     - 60 (ten iterations)
     - not run
     - 17,093
     - place_a_8
   * - place-b-2
     - fillet_cta_quota
     - b641075
     - placement, pool ages as ranks
     - 125,708
     - -0.228
     - -71.3
     - not run
     - not run
     - not run
     - 17,513
     - place_a_8
   * - cts-a-2
     - fillet_cta
     - b641075
     - clock tree
     -
     - -0.199
     - -31.7
     - -0.023 (18,433 buffers)
     - not run
     - not run
     - 18,949
     - cts_a_2
   * - place-a-9
     - fillet_cta
     - 3ddad78
     - placement, pool age matrix in full rows
     - 128,327
     - -0.064
     - -0.73
     - not run
     - 152 (ten iterations)
     - not run
     - 18,026
     - place_a_8
   * - place-b-3
     - fillet_cta_quota
     - 3ddad78
     - placement, pool age matrix in full rows
     - 132,540
     - -0.053
     - -1.16
     - not run
     - not run
     - not run
     - 18,558
     - place_a_8
   * - cts-a-3
     - fillet_cta
     - 0adfbea
     - clock tree, chains reordered by leaf
     -
     - -0.083
     - -2.12
     - +0.006 (12,076 buffers)
     - not run
     - not run
     - 19,422
     - cts_a_2
   * - cts-b-3
     - fillet_cta_quota
     - 0adfbea
     - clock tree, chains reordered by leaf
     -
     - -0.079
     - -1.49
     - -0.003 (13,020 buffers)
     - not run
     - not run
     - 20,028
     - cts_a_2
   * - grt-a-2
     - fillet_cta
     - 9eae38c
     - global routing, stopped after 2 h 10 min in FastRoute (clock rule loop)
     -
     -
     -
     - not run
     - not reported
     - not run
     -
     - grt_a_2
   * - grt-b-2
     - fillet_cta_quota
     - 9eae38c
     - global routing, stopped after 2 h 10 min in FastRoute
     -
     -
     -
     - not run
     - not reported
     - not run
     -
     - grt_a_2
   * - grt-a-3
     - fillet_cta
     - 9eae38c, ten passes
     - global routing, stopped after 85 min in the clock rule loop
     -
     -
     -
     - not run
     - 404 after the first route
     - not run
     -
     - grt_a_2
   * - grt-b-3
     - fillet_cta_quota
     - 9eae38c, ten passes
     - global routing, stopped after 85 min in FastRoute
     -
     -
     -
     - not run
     - not reported
     - not run
     -
     - grt_a_2
   * - place-a-10
     - fillet_cta
     - 7d25d6a
     - placement, repair at both corners
     - 128,340
     - -0.065
     - -0.70
     - not run
     - not run
     - not run
     - 18,028
     - place_a_10
   * - place-b-4
     - fillet_cta_quota
     - 7d25d6a
     - placement, repair at both corners
     - 132,551
     - -0.053
     - -1.17
     - not run
     - not run
     - not run
     - 18,560
     - place_a_10
   * - place-a-11
     - fillet_cta
     - trial on 7d25d6a
     - legalization failed (DPL-0036, 2,219 cells): density bar of 25% in the pin channels
     -
     -
     -
     - not run
     - not run
     - not run
     -
     - place_a_10
   * - place-b-5
     - fillet_cta_quota
     - trial on 7d25d6a
     - legalization failed (DPL-0036, 2,418 cells): density bar of 25% in the pin channels
     -
     -
     -
     - not run
     - not run
     - not run
     -
     - place_a_10
   * - cts-a-4
     - fillet_cta
     - 28420d8
     - clock tree, hold repair with the kit's hold buffers
     -
     - -0.116
     - -2.38
     - +0.006 (4,992 buffers)
     - not run
     - not run
     - 19,048
     - cts_a_4
   * - cts-b-4
     - fillet_cta_quota
     - 28420d8
     - clock tree, hold repair with the kit's hold buffers
     -
     - -0.127
     - -3.35
     - +0.000 (5,196 buffers)
     - not run
     - not run
     - 19,612
     - cts_a_4
   * - cts-a-5
     - fillet_cta
     - trial on 28420d8
     - clock tree, SRAMs one level up (not kept)
     -
     - -0.141
     - -1.50
     - +0.009 (4,242 buffers)
     - not run
     - not run
     - not read
     - cts_a_4
   * - grt-a-4
     - fillet_cta
     - 28420d8
     - global routing, stopped in the repair after the route
     -
     -
     -
     - not run
     - 937 after twenty iterations
     - not run
     -
     - grt_a_4
   * - grt-b-4
     - fillet_cta_quota
     - 28420d8
     - global routing, stopped in the repair after the route
     -
     -
     -
     - not run
     - 3,122 after twenty iterations
     - not run
     -
     - grt_a_4
   * - grt-a-6
     - fillet_cta
     - trial on 28420d8
     - global route alone, clock nets on M2 to M7
     -
     -
     -
     - not run
     - 1,124 after twenty iterations
     - not run
     -
     - grt_a_4
   * - grt-a-5
     - fillet_cta
     - a07a142
     - global routing, repair before the route
     -
     - -0.381
     - -102.4
     - -0.139 (5,646 buffers)
     - 1,223 in 999 gcells
     - not run
     - 19,550
     - grt_a_4
   * - grt-b-5
     - fillet_cta_quota
     - a07a142
     - global routing, repair before the route
     -
     - -0.414
     - -209.1
     - -0.066 (5,743 buffers)
     - 2,339 in 1,938 gcells
     - not run
     - 20,074
     - grt_a_4
   * - grt-a-7
     - fillet_cta
     - 3ddad78 with the M6 straps every 10.8 um and 10% reserve on M4 to M7 (commit of runs/congestion_a_1.rst)
     - global routing, repair before the route
     - 139,474
     - -0.349
     - -93.7
     - -0.051 (5,646 buffers)
     - 121 in 116 gcells
     - not run
     - 19,550
     - congestion_a_1
   * - grt-a-8
     - fillet_cta
     - 3ddad78 with the flow of a36ef30 (resets held in the shift constraints)
     - tree and global routing again, repair before the route
     - 139,474
     - -0.349
     - -93.7
     - -0.051 (5,646 buffers)
     - 121 in 116 gcells
     - not run
     - 19,550
     - grt_b_6
   * - grt-b-6
     - fillet_cta_quota
     - 3ddad78 with the flow of a36ef30 (M6 straps every 10.8 um, 10% reserve on M4 to M7)
     - global routing, repair before the route
     - not read
     - -0.330
     - -121.0
     - -0.048 (5,742 buffers)
     - 513 in 425 gcells
     - not run
     - 20,075
     - grt_b_6
   * - route-a-1
     - fillet_cta
     - b8e8cd2, ROUTE_ITERATIONS=1; finished at 2557ca0 with ECO=skip
     - detailed routing (two iterations on fourteen threads), final database, GDS, full sign-off run
     - 139,474 (without taps, fillers and decaps)
     - -0.454 (sign-off)
     - -253 (sign-off)
     - -0.169 at FF, 3,701 endpoints (sign-off)
     - 1,223 (from grt-a-5)
     - 23,446 (router), 22,487 (routing check), 1,326 shorts (LVS)
     - 19,302
     - route_a_1, signoff_a_1, signoff_a_2
   * - route-a-2
     - fillet_cta
     - 3ddad78 with the flow of 54c2e09, from grt-a-8
     - detailed routing on eight threads, stopped in its 1st iteration (nothing kept)
     - 139,474
     - not reached
     - not reached
     - not reached
     - 121 (from grt-a-8)
     - 70,637 (router, 0th iteration)
     - 19,550
     - route_a_2
   * - route-a-3
     - fillet_cta
     - 3ddad78 with the flow of fd9ca27, from grt-a-8
     - detailed routing in passes on twelve threads under jemalloc, stopped in its 3rd iteration before the first pass ended (nothing kept)
     - 139,474
     - not reached
     - not reached
     - not reached
     - 121 (from grt-a-8)
     - 20,089 (router, 2nd iteration)
     - 19,550
     - route_a_3
   * - grt-a-9
     - fillet_cta
     - 3ddad78 with the flow of 5dd673c
     - synthesis to global routing again on a new machine, seven threads, 28 minutes
     - 139,474
     - -0.349
     - -93.7
     - -0.051 (5,646 buffers)
     - 121 in 116 gcells
     - not run
     - 19,550
     - none: the same figures as grt-a-8
   * - grt-b-7
     - fillet_cta_quota
     - 3ddad78 with the flow of 5dd673c
     - synthesis to global routing again beside grt-a-9, seven threads, 28 minutes
     - not read
     - -0.330
     - -121.0
     - -0.048
     - 513 in 425 gcells
     - not run
     - 20,075
     - none: the same figures as grt-b-6
   * - route-a-4
     - fillet_cta
     - 3ddad78 with the flow of 3a1043d, from grt-a-9
     - detailed routing in passes of four iterations on fourteen threads, stopped after two passes
     - 139,474
     - not reached
     - not reached
     - not reached
     - 121 (from grt-a-9)
     - 2,391 (router, 8 iterations)
     - 19,550
     - route_a_4
   * - route-a-5
     - fillet_cta
     - 3ddad78 with the flow of 2d0e189, from grt-a-9
     - detailed routing in one pass of 24 iterations on fourteen threads; running at the record's writing
     - 139,474
     - not reached
     - not reached
     - not reached
     - 121 (from grt-a-9)
     - 562 after 17 iterations, 3,018 after 18 (router)
     - 19,550
     - route_a_5
   * - route-b-2
     - fillet_cta_quota
     - 3ddad78 with the flow of 2d0e189, from grt-b-7
     - detailed routing on twelve threads beside route-a-5, stopped in its 1st iteration (nothing kept)
     - not read
     - not reached
     - not reached
     - not reached
     - 513 (from grt-b-7)
     - 74,805 (router, 0th iteration)
     - 20,075
     - route_a_5
   * - place-a-11
     - fillet_cta
     - 3ddad78 with the flow of a772825 and remove_buffers after linking (a probe, not in the flow)
     - placement, stopped in the tree stage
     - 124,972
     - -1.012
     - -216.1
     - not run
     - not run
     - not run
     - not read
     - place_a_11
   * - grt-a-10
     - fillet_cta
     - 3ddad78 with bank-local copies of tg_op's quad, states and mask (a probe, not in the RTL), flow of e6dd4de
     - synthesis to global routing, thirteen threads, 30 minutes
     - 125,537 (synthesis)
     - -0.161
     - -7.98
     - -0.038 (5,576 buffers)
     - 32 in 30 gcells
     - not run
     - 19,473 (36,423 less grt-a-9's macro area)
     - grt_a_10
   * - grt-a-11
     - fillet_cta
     - 6c2640e (bank copies of the TG operation)
     - synthesis to global routing, seven threads beside grt-b-8, 27 minutes
     - 125,537 (synthesis)
     - -0.161
     - -7.98
     - -0.038 (5,576 buffers)
     - 32 in 30 gcells
     - not run
     - 19,473
     - none: the same figures as grt-a-10
   * - grt-b-8
     - fillet_cta_quota
     - 6c2640e (bank copies of the TG operation)
     - synthesis to global routing, seven threads beside grt-a-11, 29 minutes; placement -0.090 ns (TNS -1.25 ns) against place-b-3's -0.053 ns
     - 129,086 (synthesis)
     - -0.239
     - -16.6
     - -0.013 (5,399 buffers)
     - 351 in 301 gcells
     - not run
     - 20,073
     - grt_a_10
   * - route-a-6
     - fillet_cta
     - 6c2640e with the flow of 3c8ca88, from grt-a-11
     - detailed routing in one pass of 17 iterations on fourteen threads, 1 hour 36 minutes; finished without the ECO in a copy of the build folder (final report on extracted parasitics)
     - 139,072 (final, without taps, fillers, decaps and SRAMs)
     - -0.282 (final report)
     - -26.1 (final report)
     - -0.051 at SS (final report)
     - 32 (from grt-a-11)
     - 17 (router)
     - 19,225 (sign-off)
     - route_a_6, signoff_a_3
   * - eco-a-1
     - fillet_cta
     - 6c2640e with the flow of c2e878d and 974be84, from route-a-6
     - timing ECO: repair ended (setup -282 to -128 ps, hold met, on extracted parasitics before the route); its route stopped three times (out of memory, the dropped patches, DRT-1231 on untouched pins)
     - 139,072 before the repair
     - -0.128 (repair's own figure)
     - -11.0 (repair's own figure, by endpoint)
     - met (repair's own figure)
     - 32 (from grt-a-11)
     - not reached
     - not read
     - eco_a_1
   * - route-b-3
     - fillet_cta_quota
     - 6c2640e with the flow of 3c8ca88, from grt-b-8
     - first detailed-routing pass of four iterations on nine threads beside route-a-6 and its ECO, stopped in its 1st iteration (nothing kept)
     - 129,086 (synthesis)
     - not reached
     - not reached
     - not reached
     - 351 (from grt-b-8)
     - 72,103 (router, 0th iteration)
     - 20,073
     - route_a_6
   * - rtl-b-1
     - fillet_cta_quota
     - 6c2640e (bank copies of the TG operation)
     - sign-off's rtl check alone on grt-b-8's database: passes (294 outputs, 18,857 registers, 1,764 macro inputs proved equal)
     - 129,086 (synthesis)
     - not run
     - not run
     - not run
     - 351 (from grt-b-8)
     - not run
     - 20,073
     - rtl_b_1
   * - route-b-1
     - fillet_cta_quota
     - a07a142 to the global route; routed and finished at 13787a6, ROUTE_ITERATIONS=1, ECO=skip
     - detailed routing (two iterations on twelve threads), final database, GDS, full sign-off run
     - 143,633 (without taps, fillers and decaps)
     - -0.499 (final report)
     - -600 (final report)
     - -0.066 at SS (final report)
     - 2,339 (from grt-b-5)
     - 25,213 (router)
     - 19,826
     - route_b_1, signoff_b_1
   * - route-b-4
     - fillet_cta_quota
     - 6c2640e with the flow of 5d6f362, from grt-b-8; finished at f8b75be with ECO=skip
     - detailed routing in one pass of 17 iterations on fourteen threads, 5 hours; final database, DEF, netlist and GDS without the ECO (final report on extracted parasitics)
     - 143,429 (final, without taps, fillers, decaps and SRAMs)
     - -0.322 (final report)
     - -73.2 (final report)
     - -0.027 at SS (final report)
     - 351 (from grt-b-8)
     - 1,181 (router)
     - 19,825 (scripts/check_layout.sh)
     - route_b_4
   * - eco-a-2
     - fillet_cta
     - 6c2640e with the flow of f8b75be, from route-a-6
     - timing ECO: clock leaves mended, repair ended (setup -282 to -128 ps, hold met, before the route); every net routed again from its guides on twelve threads beside route-b-4, 3 hours 49 minutes; not finished or signed off
     - 139,072 before the repair
     - -0.242 (ECO report, extracted)
     - not read
     - -0.030 at SS (ECO report, extracted)
     - 32 (from grt-a-11)
     - 470 (router)
     - not read
     - eco_a_2
   * - signoff-b-2
     - fillet_cta_quota
     - route-b-4's final database, GDS and netlist, signoff 1.6d, -j 10, --record
     - full sign-off run, 45 minutes: SIGNOFF FAIL on the stale pending row fillet_cta_quota:record (now removed); routing, drc, lvs, slack, clocks and electrical open, 22 checks pass
     - 129,066 (synthesis, sign-off's count)
     - -0.322
     - -70.9
     - -0.026 at SS, -0.019 at FF
     - 351 (from grt-b-8)
     - 323 shorts, 10 cut shorts and 835 other markers (routing check)
     - 19,825
     - signoff_b_2
   * - signoff-b-3
     - fillet_cta_quota
     - route-b-4's final database, GDS and netlist, signoff 1.6d, -j 10, --record, pending list of 1f121b4
     - full sign-off run, 41 minutes: SIGNOFF OPEN; routing, drc, lvs, slack, clocks and electrical open with every failure under a pending row, 22 checks pass
     - 129,066 (synthesis, sign-off's count)
     - -0.322
     - -70.9
     - -0.026 at SS, -0.019 at FF
     - 351 (from grt-b-8)
     - 323 shorts, 10 cut shorts and 835 other markers (routing check)
     - 19,825
     - signoff_b_3
   * - grt-a-12
     - fillet_cta
     - 6c2640e with the soft blockage over the line-tag channel's north mouth
     - floorplan to global route, six threads
     - 128,638 (placement)
     - -0.125 (global route)
     - -4.3 (global route)
     - -0.019 at SS (global route)
     - 40
     - not run
     - 19,575 (54% with the macros)
     - grt_b_9
   * - grt-b-9
     - fillet_cta_quota
     - 6c2640e with the soft blockage over the line-tag channel's north mouth
     - floorplan to global route, four and nine threads
     - 132,729 (placement)
     - -0.144 (global route)
     - -6.8 (global route)
     - -0.025 at SS (global route)
     - 87
     - not run
     - 20,117 (55% with the macros)
     - grt_b_9
   * - route-b-5
     - fillet_cta_quota
     - 6c2640e with the flow of 1edfbe1, from grt-b-9; finished with ECO=skip
     - detailed routing in one pass of 17 iterations on nine threads, 1 hour 34 minutes; final database, DEF, netlist and GDS without the ECO (final report on extracted parasitics)
     - 132,729 (placement)
     - -0.299 (final report)
     - -33.8 (final report)
     - -0.028 at SS (final report)
     - 87 (from grt-b-9)
     - 1 (router)
     - 20,117 (55% with the macros)
     - route_b_5
   * - signoff-b-4
     - fillet_cta_quota
     - route-b-5's final database, GDS and netlist, signoff 1.6d, -j 5, --record, pending list of f86de01
     - full sign-off run, 71 minutes: SIGNOFF FAIL on the stale pending rows for lvs and drc, which now pass (rows removed); routing, slack, clocks and electrical open, 22 checks pass
     - 129,066 (synthesis, sign-off's count)
     - -0.299
     - -32.8
     - -0.028 at SS, -0.036 at FF
     - 87 (from grt-b-9)
     - 1 spacing marker (routing check); lvs and drc pass
     - 19,868
     - signoff_b_4
   * - route-a-7
     - fillet_cta
     - 6c2640e with the flow of 1edfbe1, from grt-a-12; finished with ECO=skip
     - detailed routing on ten threads, no violation after the 9th iteration, 1 hour 31 minutes; final database, DEF, netlist and GDS without the ECO (final report on extracted parasitics)
     - 128,638 (placement)
     - -0.197 (final report)
     - -20.3 (final report)
     - -0.018 at SS (final report)
     - 40 (from grt-a-12)
     - 0 (router)
     - 19,575 (54% with the macros)
     - route_a_7
   * - signoff-a-4
     - fillet_cta
     - route-a-7's final database, GDS and netlist, signoff 1.6d, -j 9, --record
     - full sign-off run, 38 minutes: SIGNOFF OPEN; routing, lvs and drc pass; slack, clocks and electrical open, 25 checks pass
     - 125,048 (synthesis, sign-off's count)
     - -0.197
     - -19.8
     - -0.018 at SS, -0.002 at FF
     - 40 (from grt-a-12)
     - 0 (routing check)
     - 19,326
     - signoff_a_4
   * - signoff-b-5
     - fillet_cta_quota
     - route-b-5's final database, GDS and netlist, signoff 1.6d, -j 5, --record, lvs and drc rows removed
     - full sign-off run, 64 minutes: SIGNOFF OPEN; lvs and drc pass; routing, slack, clocks and electrical open, 24 checks pass
     - 129,066 (synthesis, sign-off's count)
     - -0.299
     - -32.8
     - -0.028 at SS, -0.036 at FF
     - 87 (from grt-b-9)
     - 1 spacing marker (routing check)
     - 19,868
     - signoff_a_4
   * - eco-a-3
     - fillet_cta
     - 6c2640e with the flow of 1edfbe1, from route-a-7
     - timing ECO's repair alone, 7 minutes: clock leaves mended, 999 slew buffers, setup -196.7 to -130.6 ps on the flow's extraction, hold met; its route not run
     - 139,802 before the repair
     - -0.131 (repair's estimate, before the route)
     - not read
     - met (repair's estimate, before the route)
     - 40 (from grt-a-12)
     - not routed
     - not read
     - eco_a_3
   * - place-a-12
     - fillet_cta
     - RTL with the write-data register and fq_set, synthesis buffers removed
     - placement, stopped: 19,912 repair buffers, setup -0.696 ns
     - not read
     - -0.696
     - -629.0
     - not run
     - not run
     - not run
     - not read
     - grt_a_15
   * - grt-a-13
     - fillet_cta
     - as place-a-12 with the synthesis buffers kept; wire capacitance 1.35 times, 20% repair margins, bank 1 strip blockages, sink clusters of 16
     - global route, stopped in its repair: 9,573 placement buffers, overflow 171, setup -0.367 ns before the repair on global-route parasitics
     - not read
     - -0.367
     - not read
     - -0.055
     - 171
     - not routed
     - 36,889 with the macros at placement
     - grt_a_15
   * - grt-a-13m
     - fillet_cta
     - as grt-a-13 without the repair margins
     - global route, stopped in its repair: 6,569 placement buffers, overflow 112, setup -0.452 ns before the repair
     - not read
     - -0.452
     - not read
     - -0.072
     - 112
     - not routed
     - 36,051 with the macros at placement
     - grt_a_15
   * - grt-a-14
     - fillet_cta
     - tail copy of the write data; platform wire estimate; SRAMs one level above the leaves; bank 1 strip blockages
     - global route, stopped in its incremental route: overflow 175, setup -0.317 ns before the repair on global-route parasitics and -0.095 ns after it
     - 130,331 after placement
     - -0.095
     - not read
     - not read
     - 175
     - not routed
     - 35,335 with the macros at placement
     - grt_a_15
   * - grt-a-15
     - fillet_cta
     - as grt-a-14 without the bank 1 strip blockages
     - global route with repair on its parasitics: overflow 16, setup -0.069 ns, hold met, register clock spread 110.3 ps
     - 130,014 after placement
     - -0.069
     - -1.37
     - +0.001
     - 16
     - not routed
     - 37,015 with the macros (54.6%)
     - grt_a_15
   * - grt-b-11
     - fillet_cta_quota
     - as grt-a-15, before the incremental route allowed congestion
     - global route, stopped in its incremental route: overflow 409, setup -0.380 ns before the repair on global-route parasitics and -0.097 ns after it, register clock spread 231.2 ps at the tree
     - 133,855 after placement
     - -0.097
     - not read
     - not read
     - 409
     - not routed
     - 35,606 with the macros at placement
     - grt_a_15
   * - route-a-8
     - fillet_cta
     - RTL and flow of grt-a-15, ROUTE_WITH_OVERFLOW given, 14 threads, finished without the ECO
     - detailed route, 17 iterations in 1 h 20 min; final report on extraction
     - 130,014 after placement
     - -0.147
     - -11.9
     - -0.029
     - 16 (from grt-a-15)
     - 0
     - 37,015 with the macros (54.6%)
     - grt_a_15
   * - grt-a-16
     - fillet_cta
     - as grt-a-15, with the clock leaf fix, late gates moved up the tree and capacitance x1.2 for the repair at global route (flow of 1dc8d22)
     - global route; setup and hold on capacitance x1.2, setup -0.162 ns and TNS -1.61 ns on the platform's capacitance (probe), register clock spread 129.5 ps
     - 130,014 after placement
     - -0.238
     - -21.2
     - +0.008
     - 24
     - not routed
     - 37,361 with the macros (55.1%)
     - grt_a_16
   * - grt-b-12
     - fillet_cta_quota
     - flow of grt-a-16
     - global route; setup and hold on capacitance x1.2, setup -0.215 ns and TNS -51.4 ns on the platform's capacitance (probe), register clock spread 180.2 ps
     - 133,855 after placement
     - -0.291
     - -93.0
     - -0.024
     - 246
     - not routed
     - 37,489 with the macros (55.3%)
     - grt_a_16
   * - grt-a-17
     - fillet_cta
     - grt-a-16's placement; clock gates over 32 registers cloned at the tree (flow of 4c6c5ce without its M5 clock estimate for the balancing)
     - global route; tree setup -0.093 ns; register clock spread 213.1 ps at the global route
     - 130,014 after placement
     - -0.198
     - -30.3
     - -0.002
     - 7
     - not routed
     - 37,364 with the macros (55.1%)
     - grt_a_17
   * - grt-b-13
     - fillet_cta_quota
     - grt-b-12's placement; clock gates cloned as grt-a-17
     - global route; tree setup -0.130 ns; register clock spread 198.5 ps at the global route
     - 133,855 after placement
     - -0.283
     - -32.9
     - -0.011
     - 166
     - not routed
     - 37,605 with the macros (55.5%)
     - grt_a_17
   * - route-a-9
     - fillet_cta
     - grt-a-16 routed, ROUTE_WITH_OVERFLOW given, 14 threads
     - detailed route: 0 violations after the 8th iteration, 1 h 26 min; setup -0.211 ns and hold -0.037 ns on the flow's extraction (ECO's report before its repair)
     - 130,014 after placement
     - -0.211
     - not read
     - -0.037
     - 24 (from grt-a-16)
     - 0
     - 37,361 with the macros (55.1%)
     - route_a_9
   * - grt-a-18
     - fillet_cta
     - grt-a-17's tree, flow of 4c6c5ce (M5 clock estimate for the balancing)
     - global route; register clock spread 126.1 ps
     - 130,014 after placement
     - -0.249
     - -22.0
     - -0.007
     - 16
     - not routed
     - 37,301 with the macros (55.1%)
     - grt_a_17
   * - eco-a-5
     - fillet_cta
     - route-a-9 with the ECO of 1dc8d22 and the report rule of 20f8498, 12 threads; finished with make ECO=run gds
     - timing ECO and its route (0 violations after 12 iterations); final report on extraction: setup -0.084 ns, hold -0.053 ns on scan inputs
     - 130,014 after placement
     - -0.084
     - -9.3
     - -0.053
     - 24 (from grt-a-16)
     - 0
     - 37,434 with the macros (55.3%)
     - route_a_9
   * - grt-a-19
     - fillet_cta
     - e5cd28d, with the step report of f2a2fad; 7 threads
     - global route; a probe added threshold-voltage swaps on the saved route (-135.5 ps, TNS -6.7 ns)
     - 130,014 after placement
     - -0.249 (capacitance x1.2)
     - -22.0
     - -0.007
     - 16
     -
     - 37,301 with the macros (55%)
     - grt_a_19
   * - grt-a-20
     - fillet_cta
     - 7c78a07, flow 24de414; 4 threads to the tree, 7 at the global route
     - global route, swaps on the saved route
     - 141,578 after placement
     - -0.140 (capacitance x1.2)
     - -21.1
     - -0.011
     - 4
     -
     - 39,109 with the macros (58%)
     - grt_a_20
   * - grt-b-14
     - fillet_cta_quota
     - 7c78a07, flow 24de414; 4 threads to the tree, 7 at the global route
     - global route, swaps on the saved route
     - 145,042 after placement
     - -0.145 (capacitance x1.2)
     - -43.3
     - 0.002
     - 43
     -
     - 39,256 with the macros (58%)
     - grt_a_20
   * - route-a-10
     - fillet_cta
     - 7c78a07, flow 24de414, from grt-a-20; 14 threads
     - detailed route, 0 violations after 17 iterations; on the ECO stage's extraction setup -0.173 ns, hold -0.011 ns (shift -0.014 ns)
     - 141,578 after placement
     - -0.173
     -
     - -0.014
     - 4 (from grt-a-20)
     - 0
     - 39,109 with the macros at the global route
     - route_a_10
   * - eco-a-6
     - fillet_cta
     - route-a-10 with the ECO of 24de414, 14 threads
     - ECO repair (setup -0.014 ns, hold met with 15 ps of margin, 3,240 hold buffers); its route stopped on DRT-1231, started again and did not finish
     - 141,578 after placement
     - -0.014 (repair's estimate)
     -
     -
     - 4 (from grt-a-20)
     -
     -
     - route_a_10
   * - eco-a-7
     - fillet_cta
     - route-a-10 with a hold margin of 5 ps, 6 threads
     - ECO repair (setup -0.014 ns, 26 hold buffers); its route stopped in the 1st iteration to free the machine
     - 141,578 after placement
     - -0.014 (repair's estimate)
     -
     -
     - 4 (from grt-a-20)
     - 56,209 after the 0th iteration
     -
     - eco_a_7
   * - eco-a-8
     - fillet_cta
     - route-a-10 with useful skew at the failing registers, 2 threads
     - ECO repair only (setup -0.003 ns on 5 endpoints, 29 hold buffers)
     - 141,578 after placement
     - -0.003 (repair's estimate)
     -
     -
     - 4 (from grt-a-20)
     -
     -
     - eco_a_7
   * - grt-a-21
     - fillet_cta
     - d62d316
     - global route
     - 141,077 after placement
     - -0.167 (capacitance x1.2)
     - -57.0
     - -0.021
     - 7
     -
     - 38,561 with the macros
     - grt_a_21
   * - grt-b-15
     - fillet_cta_quota
     - d62d316
     - global route
     - 145,469 after placement
     - -0.163 (capacitance x1.2)
     - -26.2
     - -0.005
     - 121
     -
     - 39,199 with the macros
     - grt_a_21
   * - route-a-11
     - fillet_cta
     - d62d316
     - detailed route, 17 iterations, 14 threads
     - 141,077 after placement
     - -0.140 (extracted)
     -
     - -0.031
     - 7 (from grt-a-21)
     - 2
     - 38,561 with the macros at the global route
     - route_a_11
   * - eco-a-9
     - fillet_cta
     - route-a-11 with the ECO of 7f2f19e, 14 threads
     - ECO repair (setup -0.0125 ns, hold met with 5 ps of margin, 228 clock delays, 156 hold buffers); its route stopped three times on DRT-1231 and was started again
     - 141,077 after placement
     - -0.0125 (repair's estimate)
     -
     -
     - 7 (from grt-a-21)
     -
     -
     - eco_a_9
   * - signoff-a-7
     - fillet_cta
     - d62d316, flow 7f2f19e
     - sign-off of eco-a-9's final database: SIGNOFF FAIL, 26 passed, slack open, clocks failed on a stale pending row
     - 153,899 logic cells at the end
     - -0.086
     - -3.53
     - -0.041 at FF
     - 7 (from grt-a-21)
     - 0 (DRC and LVS pass)
     - 21,417 (standard cells at the end)
     - signoff_a_7
   * - route-b-6
     - fillet_cta_quota
     - d62d316, flow bd38019
     - detailed route of grt-b-15 over its 121 overflow, 17 iterations, 10 threads
     - 145,469 after placement
     -
     -
     -
     - 121 (from grt-b-15)
     - 36
     -
     - route_b_6
   * - eco-a-10
     - fillet_cta
     - d62d316, flows bca66b2 and 6fe20a8
     - the ECO's second round on eco-a-9's database (sizes, flavours, clock delays, hold buffers), its route, fill and GDS
     - 153,899 before the round; 60 hold buffers and 25 clock delays added, 1 removed
     - -0.061 (extracted, slow corner alone)
     - -0.42
     - -0.007 at SS (one corner in session)
     - 7 (from grt-a-21)
     - 0
     - 21,426 (standard cells at the end)
     - eco_a_10
   * - signoff-a-8
     - fillet_cta
     - d62d316, flow 6fe20a8, testbench of 6fe20a8
     - sign-off of eco-a-10's final database: SIGNOFF FAIL, 22 passed, slack and bench open, coverage, mutants and gatesim stopped on the stream run's fill rate of that RTL
     - 137,612 synthesized
     - -0.088
     - -1.08
     - +0.005 (every corner passes)
     - 7 (from grt-a-21)
     - 0 (DRC and LVS pass)
     - 21,426 (standard cells at the end)
     - signoff_a_8
   * - grt-a-22
     - fillet_cta
     - c4c50bd (late slots)
     - global route, 4 threads
     - 142,291 after placement
     - -0.178
     - -105.3
     - +0.004
     - 18
     -
     - 38,966 with the macros
     - grt_a_22
   * - grt-b-16
     - fillet_cta_quota
     - c4c50bd (late slots)
     - global route, 3 threads
     - 145,214 after placement
     - -0.176
     - -75.5
     - +0.004
     - 125
     -
     - 39,343 with the macros
     - grt_a_22
   * - eco-b-1
     - fillet_cta_quota
     - d62d316, flow bca66b2
     - the ECO's first round on route-b-6: repair, then a route stopped by hand after two DRT-1231 restarts
     - 145,469 after placement
     - -0.022 (repair's estimate)
     -
     - +0.005 (repair's estimate)
     - 121 (from grt-b-15)
     -
     -
     - eco_b_1
   * - grt-a-23
     - fillet_cta
     - 1c1c6b6 (late slots, port hold, tail load), flow 9d34048
     - global route, 8 threads
     - 141,768 after placement
     - -0.098
     - -21.9
     - -0.004
     - 30
     -
     - 38,791 with the macros
     - grt_a_23
   * - grt-b-17
     - fillet_cta_quota
     - 1c1c6b6 (late slots, port hold, tail load), flow 9d34048
     - global route, 7 threads
     - 145,733 after placement
     - -0.120
     - -25.6
     - -0.001
     - 41
     -
     - 39,120 with the macros
     - grt_a_23
   * - route-a-12
     - fillet_cta
     - 1c1c6b6, flow 9d34048
     - detailed route of grt-a-23, 14 threads, 1 hour 25 minutes
     - 141,768 after placement
     - -0.084 (extracted, before the ECO)
     - -2.72
     - -0.049 at SS (extracted, before the ECO)
     - 30 (from grt-a-23)
     - 0
     - 38,791 with the macros
     - route_a_12
   * - eco-a-11
     - fillet_cta
     - 1c1c6b6, flow 9d34048
     - the ECO's first round on route-a-12: repair, then a route stopped on DRT-1231 and ended by hand
     - 633 cells added, moved or resized, 431 flavour swaps
     - -0.019 (repair's estimate)
     -
     - -0.003 (repair's estimate)
     - 30 (from grt-a-23)
     -
     -
     - eco_a_11
   * - signoff-a-9
     - fillet_cta
     - 1c1c6b6, flow 9d34048, testbench of 1c1c6b6
     - sign-off of route-a-12 finished without the ECO: SIGNOFF FAIL, 25 passed, clocks and electrical failed, slack open
     - 138,090 synthesized
     - -0.084
     - -3.80
     - -0.023 at SS, -0.010 at FF
     - 30 (from grt-a-23)
     - 0 (DRC and LVS pass)
     - 21,593 (standard cells at the end)
     - signoff_a_9
   * - grt-a-24
     - fillet_cta
     - 1c1c6b6, flow 042238c (clock gates of at most 24 registers, ICGx8DC)
     - global route, 8 threads
     - 141,768 after placement
     - -0.104
     - -21.2
     - -0.002
     - 31
     -
     - 38,878 with the macros
     - grt_a_24
   * - grt-b-18
     - fillet_cta_quota
     - 1c1c6b6, flow 042238c (clock gates of at most 24 registers, ICGx8DC)
     - global route, 7 threads
     - 145,733 after placement
     - -0.124
     - -28.0
     - -0.006
     - 33
     -
     - 39,288 with the macros
     - grt_a_24
   * - route-a-13
     - fillet_cta
     - 1c1c6b6, flow 042238c
     - detailed route of grt-a-24, 14 threads, 2 hours 21 minutes, the last hour beside route-b-7
     - 141,768 after placement
     -
     -
     -
     - 31 (from grt-a-24)
     - 3 (one M2 short and two M3 spacings to VSS at x 303.8 um, y 117 to 118 um)
     - 38,878 with the macros
     - grt_a_24
   * - eco-a-12
     - fillet_cta
     - 1c1c6b6, flow 042238c
     - the ECO's first repair on route-a-13, 4 threads; its route not run
     - 314 flavour swaps, 491 cells added, moved or resized
     - -0.003 (repair's estimate)
     -
     - +0.005 (repair's estimate)
     - 31 (from grt-a-24)
     -
     -
     - eco_a_12
   * - route-b-7
     - fillet_cta_quota
     - 1c1c6b6, flow 042238c
     - detailed route of grt-b-18, 12 threads, 2 hours 19 minutes, beside route-a-13 and eco-a-12
     - 145,733 after placement
     -
     -
     -
     - 33 (from grt-b-18)
     - 0
     - 39,288 with the macros
     - route_b_7
   * - signoff-a-10
     - fillet_cta
     - 1c1c6b6, flow 042238c, testbench of 1c1c6b6
     - sign-off of route-a-13 finished without the ECO: LVS and routing failed, slack, clocks and electrical open, DRC passed, mutants not ended when the run was recorded
     - 154,353 at the end
     - -0.103
     - -4.50
     - -0.011 at SS, -0.008 at FF; shift -0.027 at SS
     - 31 (from grt-a-24)
     - 3 router violations; LVS finds the one short
     - 21,680 (standard cells at the end)
     - signoff_a_10
   * - signoff-b-6
     - fillet_cta_quota
     - 1c1c6b6, flow 042238c, testbench of 1c1c6b6
     - sign-off of route-b-7 finished without the ECO: SIGNOFF FAIL, 24 passed, routing failed on a stale pending row, slack, clocks and electrical open
     - 157,772 at the end
     - -0.134
     - -7.58
     - -0.004 at SS, -0.006 at FF; shift -0.015 at SS
     - 33 (from grt-b-18)
     - 0 (DRC and LVS pass)
     - 22,090 (standard cells at the end)
     - signoff_b_6
   * - grt-a-25
     - fillet_cta
     - 1c1c6b6, flow 495a4d8, empty build folder
     - global route, 8 threads; every figure equals grt-a-24's
     - 141,768 after placement
     - -0.104
     - -21.2
     - -0.002
     - 31
     -
     - 38,878 with the macros
     - clean_build_1
   * - grt-b-19
     - fillet_cta_quota
     - 1c1c6b6, flow 495a4d8, empty build folder
     - global route, 7 threads; every figure equals grt-b-18's
     - 145,733 after placement
     - -0.124
     - -28.0
     - -0.006
     - 33
     -
     - 39,288 with the macros
     - clean_build_1
   * - route-a-14
     - fillet_cta
     - 1c1c6b6, flow 495a4d8
     - detailed route of grt-a-25, 14 threads, 2 hours 16 minutes, from its 12th iteration beside route-b-8; the same violation counts as route-a-13
     - 141,768 after placement
     -
     -
     -
     - 31 (from grt-a-25)
     - 3 (one M2 short and two M3 spacings to VSS at x 303.8 um, y 117 to 118 um)
     - 38,878 with the macros
     - clean_build_1
   * - route-b-8
     - fillet_cta_quota
     - 1c1c6b6, flow 495a4d8
     - detailed route of grt-b-19, 12 threads, beside route-a-14 and signoff-a-11; stopped in its 2nd iteration after 1 hour 35 minutes, with the counts of route-b-7 after its 0th and 1st
     - 145,733 after placement
     -
     -
     -
     - 33 (from grt-b-19)
     - 21,831 after the 1st iteration
     - 39,288 with the macros
     - clean_build_1
   * - signoff-a-11
     - fillet_cta
     - 1c1c6b6, flow 495a4d8, testbench of 1c1c6b6
     - sign-off of route-a-14 finished without the ECO, 6 threads, 1 hour 43 minutes: SIGNOFF OPEN, 23 passed, open routing, lvs, slack, clocks and electrical
     - 154,353 at the end
     - -0.103
     - -4.50
     - -0.011 at SS, -0.008 at FF; shift -0.027 at SS
     - 31 (from grt-a-25)
     - 3 router violations; LVS finds the one short; DRC passes
     - 21,680 (standard cells at the end)
     - clean_build_1
   * - route-b-9
     - fillet_cta_quota
     - 1c1c6b6, flow 495a4d8
     - detailed route of grt-b-19, 12 threads, alone, 1 hour 37 minutes; 0 violations after the 12th iteration; the layout picture equals route-b-7's
     - 145,733 after placement
     -
     -
     -
     - 33 (from grt-b-19)
     - 0
     - 39,288 with the macros
     - clean_build_2
   * - signoff-b-7
     - fillet_cta_quota
     - 1c1c6b6, flow 495a4d8, testbench of 1c1c6b6
     - sign-off of route-b-9 finished without the ECO, 12 threads, 52 minutes: SIGNOFF OPEN, 25 passed, open slack, clocks and electrical
     - 157,772 at the end
     - -0.134
     - -7.58
     - -0.004 at SS, -0.006 at FF; shift -0.015 at SS
     - 33 (from grt-b-19)
     - 0 (DRC, LVS and the routing check pass)
     - 22,090 (standard cells at the end)
     - clean_build_2
   * - signoff-a-12
     - fillet_cta
     - 1c1c6b6, flow 495a4d8, testbench of 1c1c6b6
     - sign-off of route-a-14 by make signoff, 12 threads, 51 minutes: SIGNOFF OPEN, 23 passed, every figure equal to signoff-a-11's
     - 154,353 at the end
     - -0.103
     - -4.50
     - -0.011 at SS, -0.008 at FF; shift -0.027 at SS
     - 31 (from grt-a-25)
     - 3 router violations; LVS finds the one short; DRC passes
     - 21,680 (standard cells at the end)
     - clean_build_2
   * - signoff-b-8
     - fillet_cta_quota
     - 1c1c6b6, flow 495a4d8, testbench of 1c1c6b6
     - sign-off of route-b-9 by make signoff, 12 threads, 48 minutes: SIGNOFF OPEN, 25 passed, every figure equal to signoff-b-7's
     - 157,772 at the end
     - -0.134
     - -7.58
     - -0.004 at SS, -0.006 at FF; shift -0.015 at SS
     - 33 (from grt-b-19)
     - 0 (DRC, LVS and the routing check pass)
     - 22,090 (standard cells at the end)
     - clean_build_2
