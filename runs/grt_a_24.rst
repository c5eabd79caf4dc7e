Both revisions with clock gates of at most 24 registers, sized to ICGx8DC (grt-a-24, grt-b-18)
==============================================================================================

grt-a-24 and grt-b-18 built both revisions from synthesis with the RTL of commit 1c1c6b6 on a new machine, revision A on eight threads and revision B on seven, side by side. The tree stage differs from that of grt-a-23 and grt-b-17 in two ways:

- A clock gate clocks at most 24 registers, where it was 32. The registers of a larger gate are halved along the wider side of their spread until each group fits, so the 32- to 128-register words that most gates clock fall into groups of 16. 120 gates were copied, with 448 copies added, on each revision.
- The gates whose tree buffers the stage removes are sized to ICGx8DC, where they were ICGx4. Into 46 fF at TT, the kit's Liberty gives an ICGx8DC 45.5 ps of output slew and an ICGx4 89.7 ps. With ICGx4 gates of up to 32 registers, signoff-a-9 read up to 93.9 ps of clock slew at TT on the routed wires, against 60 ps allowed.

.. list-table::
   :header-rows: 1

   * - figure
     - grt-a-23
     - grt-a-24
     - grt-b-17
     - grt-b-18
   * - cells after placement
     - 141,768 (14.6% SLVT)
     - 141,768 (14.6% SLVT)
     - 145,733 (14.0% SLVT)
     - 145,733 (14.0% SLVT)
   * - gates that drive their registers directly
     -
     - 572
     -
     - 571
   * - setup after the tree
     - -198.5 ps
     - -135.7 ps
     - -260.2 ps
     - -239.2 ps
   * - delay buffers from the clock balance
     - 733
     - 1,524
     - 1,012
     - 1,541
   * - setup on the global routes (capacitance x1.2)
     - -255.6 ps
     - -290.4 ps
     - -271.1 ps
     - -223.0 ps
   * - after the setup repair
     - -110.0 ps
     - -115.9 ps
     - -119.1 ps
     - -120.3 ps
   * - saved, after the swaps
     - -97.7 ps, TNS -21.9 ns
     - -103.6 ps, TNS -21.2 ns
     - -120.1 ps, TNS -25.6 ns
     - -123.6 ps, TNS -28.0 ns
   * - hold, saved route
     - -4.3 ps
     - -1.8 ps
     - -0.9 ps
     - -6.2 ps
   * - overflow
     - 30 in 30 gcells
     - 31 in 31 gcells
     - 41 in 41 gcells
     - 33 in 33 gcells
   * - standard cells and macros over the core
     - 57%
     - 57%
     - 58%
     - 58%

The worst endpoints of grt-a-24 are the data banks' take flags (u_lookup.gen_bank[6].u_bank.tg_take, -103.6 ps), the index's page-busy flag and the enables of the copied write-buffer gates (clkgate_clone_64 to 75, -88 to -94 ps). Each overflow is a single track over capacity in one gcell; on revision B they lie at y 101 to 108 um between x 316 and 350 um, at the north mouth of the channel between data banks 0 and 1.

The register clock at SS spreads over 103.9 ps on revision A, against 152.9 ps on grt-a-23, and over 168.2 ps on revision B, as before:

.. code-block:: text

    grt-a-23  clock_report: clk  registers  19851 pins  late arrival  470.0 to  622.8 ps (mean  524.0, skew 152.9)
    grt-a-24  clock_report: clk  registers  19851 pins  late arrival  549.0 to  652.9 ps (mean  575.6, skew 103.9)
    grt-b-17  clock_report: clk  registers  20271 pins  late arrival  537.1 to  705.7 ps (mean  573.2, skew 168.6)
    grt-b-18  clock_report: clk  registers  20271 pins  late arrival  548.3 to  716.5 ps (mean  574.6, skew 168.2)

The clock balance's second round left a gate 43.5 ps from its target on revision A and 49.0 ps on revision B.

route-a-13 routed grt-a-24 on 14 threads with ``ROUTE_WITH_OVERFLOW`` set for the 31 single-track overflows. From its 7th iteration route-b-7 ran beside it on 12 threads, so its last iterations were slow:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 73088.     (0th iteration)
    [INFO DRT-0199]   Number of violations = 19008.     (1st)
    [INFO DRT-0199]   Number of violations = 8.         (15th)
    [INFO DRT-0267] cpu time = 19:41:43, elapsed time = 02:21:02, memory = 1893.70 (MB), peak = 47836.89 (MB)
    route_passes: the route ends after 17 iterations with 3 violations

The three violations lie together at x 303.8 um, y 117 to 118 um: an M2 short between nets _063731_ and net17129 and two M3 spacings to VSS. The ECO's route takes them up again.
