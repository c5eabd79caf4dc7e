Global routes with the M6 change and the shift-mode reset constraints
======================================================================

Both revisions were taken through the tree and global routing again with the flow of commit a36ef30, which holds rst_n and presetn at 1 in the shift constraints and clears that again when the stages return to the functional mode. Revision B was also built from its floorplan with the M6 straps every 10.8 um and the 10% reserve on M4 to M7 for the first time.

Revision A (grt-a-8) reproduces grt-a-7 exactly: 4_cts.odb and 5_1_grt.odb are byte for byte the same, since the shift-mode hold repair never timed the reset ports (their hold checks are false paths) and nothing after it repairs setup.

Revision B (grt-b-6) kept 513 overflow in 425 gcells, against 2,339 in 1,938 in grt-b-5:

.. list-table::
   :header-rows: 1

   * - figure
     - grt-b-5
     - grt-b-6
   * - overflow
     - 2,339 in 1,938 gcells
     - 513 in 425 gcells
   * - overflow by layer
     - not read
     - M2 89, M3 2, M4 287, M5 5, M6 135
   * - setup on global-route parasitics
     - -0.414 ns, TNS -209.1 ns
     - -0.330 ns, TNS -121.0 ns
   * - hold
     - -0.066 ns
     - -0.048 ns
   * - setup after placement and after the tree
     - not read
     - -0.053 ns and -0.127 ns

Three quarters of the overflow (388 of 513) lies in the central bay's upper half, x 250 to 300 um and y 80 to 125 um, over the waiting pool and the fill table, where revision A keeps 61. Why revision B crowds that strip more than revision A is not read yet from its placement: its quota logic belongs to the allocator in the west bay, and its core is one point fuller (55% against 54% on the global route's count). Revision A's remaining overflow is spread over the same bay and over data banks 1 and 2 (x 325 to 400 um, y 20 to 60 um).

Revision B's detailed routing was started beside revision A's and stopped after 40 minutes. On eight threads revision A's router held 42 GB in its first iteration, and with revision B's at 12 GB on six threads the machine's 47 GB ran out, so B's router was paused and then stopped to let A's finish. B's global route (5_1_grt.odb) is kept for its own route.

Not run: detailed routing of revision B. The next step for revision B is to relieve the central bay's upper strip, for example with a lower placement density or padding over the waiting pool, judged again at global route.
