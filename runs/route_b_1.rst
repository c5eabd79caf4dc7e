Detailed routing of revision B
==============================

route-b-1 routed grt-b-5's database (commit a07a142) with the flow of commit 13787a6, as route-a-1 had routed revision A: ``make LEVEL=fillet_cta_quota ROUTE_ITERATIONS=1 ECO=skip NUM_CORES=12 gds``, with ROUTE_WITH_OVERFLOW giving the reason to route over the global route's 2,339 overflow in 1,938 gcells. The timing ECO did not run.

The router ran on twelve threads beside revision A's second sign-off run. Its 0th iteration took 82 minutes, peaked at 42.5 GB and left 81,944 violations::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1147      0    874      0    252      0     46      0
    EOL                  0   4988      0   1567      0    907      0    125      0     45      0      3
    Metal Spacing      169   2178      0   4566      0   1547      0    145      0    125      0      4
    Recheck             30   5912      0   4734      0   1785      0    601      0    169      0     15
    Short                0   8459    412   2810     74   2541     73    850     52    727     14     25
    eolKeepOut           0  23524      0   5092      0   4424      0    690      0    230      0     12

During the 1st iteration the router and the sign-off run together held more than the machine's 47 GB, the router fell to under two cores' worth of work while the kernel swapped, and the sign-off run was paused for 56 minutes until the router had written its database. The iteration took 2 hours 6 minutes and left 25,213 violations, 2.04 m of wire and 2,083,077 vias::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    689      0    444      0     54      0     22      0
    EOL                  0   1413      0    701      0    552      0     93      0     16      0      3
    Metal Spacing      117    512      0   2691      0    677      0     76      0     23      0      3
    Recheck             13    723      0    533      0     72      0      2      0      0      0      0
    Short                0   1848     92   1073     28   1070     15    121      5     74      1      6
    eolKeepOut           0   5790      0   2247      0   2843      0    453      0    108      0      9

The routing stage took 3 hours 28 minutes. The final database, DEF, netlist and GDS followed in 10 minutes. The final stage's own report, at the slow corner on the extracted parasitics, reads -0.499 ns of setup slack (TNS -600 ns) and 55% utilization; its clock report gives the registers' arrival from 507 to 681 ps (mean 563 ps) and the SRAMs' from 562 to 676 ps::

    clock_report: clk  registers  18353 pins  late arrival  507.0 to  680.6 ps (mean  562.7, skew 173.6)
    clock_report: clk  srams         20 pins  late arrival  562.2 to  676.3 ps (mean  608.0, skew 114.1)

Revision A's route-a-1 reads -0.454 ns there, with its registers' arrival from 436 to 867 ps. Its layout picture was replaced by route-b-4's (runs/route_b_4.rst).
