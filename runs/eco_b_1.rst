First ECO round on revision B (eco-b-1), stopped in its route
=============================================================

eco-b-1 ran the ECO's first round on route-b-6 (revision B, RTL of d62d316) with ``make LEVEL=fillet_cta_quota NUM_CORES=4 eco-repair`` and ``NUM_CORES=8 eco`` at commit bca66b2, beside revision A's second round and sign-off.

.. code-block:: text

    eco: before: func setup -188.0 ps, func hold -14.2 ps, shift hold -3.4 ps
    eco_clock: 8 clock nets over 55 ps, 8 buffers added, 3 drivers sized up
    eco_skew: 89 failing endpoints, 72 registers and clock gates given a clock delay, 17 left
    eco: repaired: func setup -21.8 ps, func hold 5.0 ps, shift hold 5.6 ps
    eco: 757 cells swapped in place, 636 cells added, moved or resized, 1267 nets changed,
         wires taken off 15981 nets (462 neighbours' clock nets), 140142 kept

The route stopped twice on DRT-1231, 16 minutes and 1 hour 9 minutes in, and route_retry.sh started it again from its 0th iteration each time:

.. code-block:: text

    route_retry: DRT-1231 on u_fill.u_pool.slot_kind\[28\]$_SDFFCE_PN0P_/SE - taking the wires off 1 pins' nets
    route_retry: DRT-1231 on u_fill.u_pool.slot_valid\[19\]$_SDFFE_PN0P_/D
                 u_lookup.gen_bank\[2\].u_bank.u_room.read_last$_SDFF_PN0_/SI - taking the wires off 3 pins' nets

The third attempt passed its 0th iteration with 78,885 violations, and it was stopped by hand at 20:00 to free the machine for the mend of a design-review finding. The neighbour rule of the rows above and below within 1 um did not keep these pins from the router's stop. Revision B has no ECO database and no sign-off on this layout.
