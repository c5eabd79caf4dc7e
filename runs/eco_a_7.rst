ECO probes on route-a-10 (eco-a-7, eco-a-8)
===========================================

Both probes ran the ECO's repair on route-a-10's database (RTL 7c78a07, flow 24de414), whose extraction reads setup -173.1 ps, functional hold -11.0 ps and shift hold -14.4 ps. They ran beside the tree and global-route stages of grt-a-21 and grt-b-15, so their times are longer than on a free machine.

Hold margin of 5 ps (eco-a-7)
-----------------------------

eco-a-7 is eco-a-6 with a hold margin of 5 ps in place of 15 ps, on six threads. From 5_3_eco.log and the stage's summary:

.. code-block:: text

    [INFO RSZ-0046] Found 55 endpoints with hold violations.
        final |       0 |      21 |            0 |    +0.0% |   5.034 |   0.000 | u_alloc.request_page[13]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 21 hold buffers.
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco: 568 cells swapped in place, 358 cells added, moved or resized, 739 nets changed, wires taken off 8040 nets, 147349 kept

The setup repair ended at -13.6 ps with 25 endpoints, as in eco-a-6. The hold repairs added 26 buffers, against 3,244 with 15 ps of margin, and the wires came off 8,040 nets, against 45,824.

Its route ran on six threads beside the two global-route stages. The 0th iteration took 44 minutes and left 56,209 violations, and the 1st had reached 30% with 43,291 when the probe was stopped to leave the machine to route-a-11. The slack after its route was not measured.

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 56209.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0      1   6259    517   8649    101   4320    205   2485     26    986     21    204
    eolKeepOut           0      0   5582      0   4767      0   4472      0   1177      0    453      0     33
    [INFO DRT-0267] cpu time = 03:54:52, elapsed time = 00:44:17, memory = 2848.10 (MB), peak = 41121.17 (MB)

Useful skew at the failing registers (eco-a-8)
----------------------------------------------

eco-a-8 adds flow/eco_skew.tcl to eco-a-7's repair, on two threads, without a route. After the setup repair, each register that still misses setup gets a BUFx2 in RVT on its clock pin where the paths that it launches keep 45 ps, its data pin keeps 30 ps of hold, and no path joins it to a port. A second setup repair follows.

.. code-block:: text

    eco_skew: u_lookup.u_index.early_mapped[0]$_DFF_P_/D setup -13.6 to 8.5 ps, launch 302.9 to 277.2 ps, hold 97.9 to 85.6 ps
    eco_skew: u_lookup.u_index.ix_read_dirty[0]$_DFF_P_/D setup -11.3 to 9.6 ps, launch 496.1 to 472.6 ps, hold 75.0 to 64.4 ps
    eco_skew: u_lookup.ix_page_busy$_DFF_P_/D setup -6.5 to 14.7 ps, launch 1046.0 to 1021.8 ps, hold 91.3 to 79.3 ps
    eco_skew: clkgate_clone_23/ENA left, setup -13.4 ps, launch 264.9 ps, hold 158.1 ps, 1 port paths
    eco_skew: u_fill.u_write.fb_wr_req_addr[4]$_DFFE_PP_/D left, setup -6.4 ps, launch 517.3 ps, hold 36.4 ps, 2 port paths
    eco_skew: 25 failing endpoints, 6 registers given a clock delay, 19 left
        final |       0 |       7 |        0 |      0 |     0 |    +0.0% |   -2.945 |       -2.9 |      -10.2 |      5 | u_fill.u_write.fb_wr_req_id\[1\]$_DFFE_PP_/D

The buffer moves a register's clock by 20 to 25 ps at SS and by 10 to 12 ps of hold at FF. The endpoints left are clock gate enables, which a delay at the gate would pass to every register behind it, and port registers of the frame-buffer write request and the fill state, whose clock arrival the port checks hold within 62.5 ps of the mean. The second setup repair took the worst of them to -2.9 ps on five endpoints, against -13.6 ps on 25. The hold repairs then added 29 buffers, and the wires came off 8,225 nets.

The probe's repair was then run twice more on the same database, each time with one change:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - port registers take the delay where their clock then arrives at most 30 ps after the registers' mean (538.8 ps); clock gates are left out
     - 14 registers delayed, among them the frame-buffer write request's address and id registers (hold at their data pins 36 to 25 ps); the setup repair after the step ends at +0.1 ps with no failing endpoint
   * - the functional hold repair without -allow_setup_violations
     - the same 24 functional and 5 shift-mode hold buffers as before

Both runs then read -74.2 ps of functional setup after the hold repairs (``eco: repaired``). The worst path runs from the input mmu_req_data[33] through a new HB4xp67 (hold20688), an older one and two wire buffers into u_alloc.ur_valid. The functional repair, which no longer may break setup, added the same buffers, so the new HB4xp67 came from the shift-mode repair, which sees only the 10 ns shift clock. The ECO now ends its repairs with a functional setup repair by sizes and flavours alone, which removes no buffer. That step was not run on this database.
