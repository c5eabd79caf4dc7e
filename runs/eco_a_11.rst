Revision A's first ECO round on route-a-12, stopped in its route (eco-a-11)
===========================================================================

eco-a-11 ran the ECO's first round (``make LEVEL=fillet_cta NUM_CORES=14 ECO=once gds``) on route-a-12's database (runs/route_a_12.rst). The repair read the route's extraction and ended as follows:

.. code-block:: text

    eco: before: func setup -83.8 ps, func hold -48.5 ps, shift hold -9.1 ps
    eco_clock: 112 clock nets over 55 ps, 220 buffers added, 2 drivers sized up
    eco_skew: 55 failing endpoints, 14 registers and clock gates given a clock delay, 41 left
    eco: repaired: func setup -18.8 ps, func hold -3.2 ps, shift hold 5.1 ps
    eco: took the wires off 16864 nets, 1136 of them changed and 362 neighbours' clock nets; 137804 nets keep their wires

Of the 112 clock nets over 55 ps of slew at SS, 109 are driven by a clock gate with up to 32 registers (110 to 135 ps). The tree stage of flow 9d34048 leaves an ICGx4 to drive its registers without a buffer, and on the placement's estimate that met the limit, but on the routed wires it does not. The repair split each such net in two, with a BUFx12 for each half. The next tree stage should keep the gate's loads within what the routed wires allow, with fewer registers per gate or a buffer stage below it, and the balancing then takes that stage's delay into account.

The route ran on 14 threads. Its 0th iteration left 78,442 violations (17 minutes 37 seconds) and its 1st 11,294 (16 minutes 50 seconds). At 38 minutes it stopped with DRT-1231 on a pin whose net the ECO had not changed:

.. code-block:: text

    [ERROR DRT-1231] Pin u_lookup.u_index.valid_bits\[473\]$_SDFFE_PN0P_/SE does not have access point

flow/route_retry.sh took the wires off that pin's net and started the route again from its 0th iteration. The restart was stopped by hand after a few minutes, because its end and the sign-off after it would not have fitted in the time left. Revision A was finished from route-a-12 without the ECO (``ECO=skip``) and signed off so (signoff-a-9).
