Revision B built from an empty build folder and run through sign-off, and make signoff run on both revisions (route-b-9, signoff-b-7, signoff-a-12, signoff-b-8)
================================================================================================================================================================

Revision B was built to GDS from the empty build folder of runs/clean_build_1.rst and run through sign-off, which ended SIGNOFF OPEN. The folder held revision B's global route grt-b-19 and no later stage, since route-b-8 had been stopped before it wrote a database. Commit fe4167f was checked out, whose RTL (that of 1c1c6b6) and flow (that of 495a4d8) those of grt-b-19 are; the run record's title was corrected in d00dc32 while the route ran, and no other file changed. The step is that of ``make signoff`` for this level, alone on the machine:

.. code-block:: text

    make LEVEL=fillet_cta_quota NUM_CORES=12 SIGNOFF_JOBS=12 signoff-level
    scripts/check_layout.sh

make found the stages up to the global route current and started from the detailed route.

Detailed route (route-b-9)
--------------------------

The route passed the entry condition and ran on 12 threads, alone, for 1 hour 31 minutes in the router (1 hour 37 minutes for the stage). Its violation counts after each iteration, with the router's last line:

.. code-block:: text

    route-b-9   route_gate: the global route left 33 overflow, one track in each of 33 gcells (at most 40)
    79513  21831  18391  1921  875  455  255  147  101  66  20  20  0
    [INFO DRT-0267] cpu time = 14:47:56, elapsed time = 01:31:22, memory = 3107.24 (MB), peak = 47821.10 (MB)
    route_passes: the route ends after 17 iterations with 0 violations

The router ended at 0 violations after its 12th iteration. Its first four counts equal those that runs/route_b_7.rst gives for route-b-7, built from grt-b-18 with the same thread count. Fill, the final database and the GDS took 3 and a half minutes. The final stage's report on its extraction reads setup -134.0 ps (TNS -6.75 ns) and hold -9.4 ps. The layout picture drawn from the final database by flow/layout_image.py is the same file, byte for byte, as runs/fillet_cta_quota_route.png, which was drawn from route-b-7.

Sign-off (signoff-b-7)
----------------------

``signoff run signoff/fillet_cta_quota.toml -j 12 --record`` ran on route-b-9's final database, GDS and netlist, with the scan shift, four-state and lockstep checks beside it. It took 52 minutes, and the recipe exited 0:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1478 s
    OPEN  electrical   7 of 13 items passed, 1532 s
            fail slew/func/SS: 221 pins over; worst _247346_/A2 0.4676 ns (at most 0.32)
    OPEN  slack        32 of 39 items passed, 1539 s
            fail setup/func/SS: -0.134 ns (at least 0), u_fill.fq_entry[0]$_DFFE_PP_/QN to u_lookup.ix_page_busy$_DFF_P_/D; 317 of 42850 endpoints miss, by 7.578 ns in all
            fail hold/func/FF: -0.006299 ns (at least 0), fb_rd_rsp_data[60] to u_fill.gen_entry[10].buffer_q[60]$_DFF_P_/D; 2 of 42848 endpoints miss
            fail hold/shift/SS: -0.014545 ns (at least 0), scan_en to u_regs.u_bridge.addr_q[7]$_DFFE_PP_/SE; 5 of 63110 endpoints miss
    PASS  mutants      2 of 2 items passed, 1601 s
    OPEN  clocks       13 of 16 items passed, 2140 s
            fail port_skew/func/SS/clk: 0.073463 ns (at most 0.0625), u_fill.u_write.fb_wr_req_addr[16]$_DFFE_PP_/CLK at 0.5704, mean 0.4969; 11 of 2751 port registers over
            fail slew/func/TT: 68.725 ps (at most 60), u_lookup.gen_bank[2].tg_op_local[0]$_DFF_P_/CLK; 2 of 20358 pins over
    PASS  lvs          7 of 7 items passed, 2209 s
    PASS  routing      6 of 6 items passed, 3087 s
    SIGNOFF OPEN fillet_cta_quota (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

    scan_shift: all 16 chains shift                                             (220 s)
    four_state: every control output known after reset                           (29 s)
    lockstep: PASS fillet_cta_quota on build/fillet_cta_quota/6_final.v: 13024 clk and 1633 pclk cycles, 278445 port samples:
      273376 known and equal, 0 netlist unknown, 5069 RTL unknown, 0 mismatches, 0 other failures   (401 s)

Every open item is a row of signoff/pending, and each figure equals the one that signoff-b-6 read on route-b-7. The mutant check passed with one survivor, the read-address bit of signoff-b-6. ``--record`` wrote revision B's 25 figures to runs/signoff.csv, which already held the same values.

Layout check of both revisions
------------------------------

``scripts/check_layout.sh`` read the floorplan and final databases of route-a-14 (runs/clean_build_1.rst) and route-b-9, and failed on the two utilization checks, with the figures that it had read on route-a-13 and route-b-7:

.. code-block:: text

    check_layout: FAIL A starting utilization 53.0% (cells and macros over the core, 49 to 51%)
    check_layout: A final utilization 57.0% (cells and macros over the core, not limited)
    check_layout: pass A SLVT share 15.1% (23297 of 154353 cells, at most 32%)
    check_layout: pass B starting utilization 53.7% (cells and macros over the core, at most 55%)
    check_layout: FAIL B final utilization 57.6% (cells and macros over the core, at most 55%)
    check_layout: pass B SLVT share 15.3% (24213 of 157772 cells, at most 32%)
    check_layout: pass start outline, 736 pin shapes and 20 macros identical in A and B
    check_layout: pass final outline, 736 pin shapes and 20 macros identical in A and B
    check_layout: 2 checks failed

Both revisions have now been built from an empty build folder with the steps of ``make signoff`` and run through sign-off; neither is signed off.

make signoff on the built folder (signoff-a-12, signoff-b-8)
-------------------------------------------------------------

``make NUM_CORES=12 SIGNOFF_JOBS=12 signoff`` then ran as one command on the same folder, with commit d00dc32 checked out, which differs from fe4167f only in a run record. Every stage of both levels was current, so it ran revision A's sign-off and project checks, then revision B's, then ``scripts/check_layout.sh``. It took 1 hour 40 minutes and exited 2:

.. code-block:: text

    SIGNOFF OPEN fillet_cta (not signed off): 23 passed; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fillet_cta_quota (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_layout: FAIL A starting utilization 53.0% (cells and macros over the core, 49 to 51%)
    check_layout: FAIL B final utilization 57.6% (cells and macros over the core, at most 55%)
    check_layout: 2 checks failed
    check_layout: FAIL (status 1)
    make: *** [Makefile:33: signoff] Error 1

- signoff-a-12 (revision A, route-a-14, 51 minutes): every item and figure equals signoff-a-11's, among them setup -0.103 ns on 214 endpoints, hold -0.011 ns functional and -0.027 ns in shift at SS, 203 pins over the slew limit at SS, 64.8 ps of clock slew on 6 pins, and the M2 short with two M3 spacings at x 303.8 um.
- signoff-b-8 (revision B, route-b-9, 48 minutes): every item and figure equals signoff-b-7's.
- The scan shift, four-state and lockstep checks passed on both levels, with 0 lockstep mismatches.
- ``--record`` left runs/signoff.csv unchanged, since both levels' figures equal those it held.

The exit status comes from the layout check's two utilization misses alone: both sign-off runs end SIGNOFF OPEN, which exits 0, and every project check beside them passed.

Not run in this build: ``make handoff`` and ``signoff run --release``.
