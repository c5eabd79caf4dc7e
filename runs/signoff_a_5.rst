Sign-off of route-a-8 without the ECO
=====================================

signoff-a-5
-----------

``signoff run signoff/fillet_cta.toml -j 14 --out build/signoff_a_5`` on route-a-8's final database, GDS and netlist (RTL and flow of grt-a-15, finished with ``make ECO=skip gds``), with the pending rows of signoff-a-4. It ran for 38 minutes and ended::

    SIGNOFF FAIL fillet_cta (not signed off): 24 passed; failed: record; open: slack, clocks, electrical

The record check fails because the run was started without --record, so runs/signoff.csv still holds signoff-a-4's figures (setup, cell area and wire length differ, and die_aspect_ratio is not yet in it). routing and goals pass.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-a-4 (route-a-7)
     - signoff-a-5 (route-a-8)
   * - slack, setup at SS
     - -0.197 ns, 482 endpoints, 19.8 ns in all
     - -0.147 ns, 415 of 38,572 endpoints, 11.8 ns in all (u_pending.pp_valid to u_lookup.u_index.early_valid[3])
   * - slack, output setup
     - -0.067 ns on 27 of 307 outputs (fb_wr_req_data)
     - no output fails
   * - slack, hold
     - -0.018 ns at SS, -0.002 ns at FF (4 endpoints)
     - -0.027 ns at SS, -0.020 ns at TT, -0.016 ns at FF (2 endpoints, scan_in[14] to u_lookup.u_index.valid_bits[805]/SI)
   * - electrical, slew at SS, TT, FF
     - 3,947, 283 and 102 pins
     - 1,328, 48 and 38 pins (worst 0.552 ns at _131223_/A2)
   * - electrical, capacitance
     - 38 to 43 pins, worst 36.4 fF
     - 1 to 3 pins, worst 25.4 fF against 23.0 fF
   * - clocks, clock slew at TT
     - 116.4 ps on 139 of 18,216 pins
     - 214.6 ps on 86 of 18,450 pins, worst at u_lookup.gen_bank[7].tg_op_local[25] (at most 60 ps)
   * - passed
     - 25 checks
     - size, structure, placement, grid, design, crossings, equiv, bench, coverage, mutants, lvs, drc, macros, parasitics, gatesim, corners, power, IR drop, exceptions, constrained, sdc and rtl; routing and goals pass

The output budgets are met because the frame-buffer write data now leaves from a register. The slew misses fell to a third with the repair on global-route parasitics, and the rest sit on nets whose extracted capacitance runs 18 to 26% over that estimate (runs/grt_a_15.rst). No repair has yet run on the extracted layout. The clock slew got worse at its worst pin, at data bank 7's TG operation copy on the east edge, and its cause is not yet read.

The ECO's repair (eco-a-4) ran beside the sign-off on route-a-8: before it, func setup -146.7 ps, func hold -32.2 ps, shift hold -19.5 ps on the flow's extraction; it added, moved or resized 2,040 cells and changed 4,665 nets. Its rule for neighbouring nets (any pin within 4 um of a changed cell) took the wires off 114,604 nets and kept them on only 24,427, so its route would be close to a full reroute. That rule must be narrowed before the ECO's route is run; the route has not run.
