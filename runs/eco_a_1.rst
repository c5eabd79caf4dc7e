Revision A's first timing ECO on a routed layout
================================================

eco-a-1
-------

``make LEVEL=fillet_cta eco`` on route-a-6 (flow of commit c2e878d). The stage's repair ran to its end twice with the same figures, and its route did not end either time:

- The repair, on the routed layout's extracted parasitics at both corners, began at setup -282.5 ps, hold -51.2 ps (functional mode) and -10.4 ps (shift mode). repair_design found 760 slew violations, resized 127 cells and inserted 1,023 buffers on 783 nets; setup repair took the worst slack from -227.2 to -128.0 ps in 100 passes (2,122 cells resized, 2,076 of them to a faster threshold voltage, 273 endpoints still failing, TNS from -16.3 to -11.0 ns by endpoint); hold repair inserted 98 buffers. It could not buffer the broadcast drivers of the worst paths (RSZ-0075, makeBufferedNet failed, among them u_fill.fq_page[0]), a warning that the tool's maintainers list for repair inside an incremental global route (OpenROAD issue 8658). In all 3,301 cells were added, moved or resized, and 7,881 nets were to be routed again. The repair took 10 minutes on one thread.
- First route, on eight threads beside route-b-3: the kernel stopped it for want of memory in its 0th iteration (runs/route_a_6.rst, route-b-3).
- Second route, on fourteen threads beside a sign-off run of route-a-6's finished layout, which was stopped to give the route its memory: at 90% of its 0th iteration the router counted 6,577,937 violations, where route-a-6's own 0th iteration had counted 66,369 on the whole design. It was stopped.

The cause is the order in the repair's session: it extracted the parasitics from the routed database and then wrote the repaired database from the same session. The extraction re-encodes every net's wire as a tree and drops the router's patches. A probe that decoded every wire of route-a-6's database counted 281,055 patch rectangles before the extraction and none after it (3,819,385 path starts before, 139,970 after, with 501,352 pin junctions added), and the repaired database held none. The router then took the whole layout for new.

The fix (commit of this record): the extraction runs in a session of its own (flow/eco_extract.tcl), which writes only the SPEF, and the repair reads the routed database afresh with that SPEF. The repaired database from it keeps 260,395 patch rectangles, those of the nets that the repair did not touch, and the router's own wire encoding.

Third route, with the extraction in its own session, on six threads beside the second full sign-off run of route-a-6: the repair gave the same figures, and the route's 0th iteration counted 13,874 violations at 30 to 40% of the layout, a count of the usual kind. About 20 minutes in, the router stopped with DRT-1231 on u_fill.u_pool.gen_payload[8].op_q[2] (SE), a pin of a net that the repair had not changed, whose access points, computed afresh, no longer met its wire. The retry wrapper took that net's wires off and ran the route again, which stopped about 20 minutes in on two more such pins (u_fill.gen_entry[8].buffer_q[81] D, u_fill.gen_entry[0].buffer_q[54] SE). At that pace, a retry for each few pins, the route could not end within the session, and it was stopped before its third attempt; nothing of it was kept.

The three cells are not neighbors of the repair's changes: a comparison of every cell's place and master in the routed and the repaired databases puts them 3.78 um, 1.35 um and 3.19 um from the nearest cell that the repair added, moved or resized (a filler, a buffer and a buffer), while they themselves are unchanged. Route-a-4's continuation pass met the same error on a database that no repair had touched. Taking the wires off the nets of the cells within 1 um and one row of each changed cell, tried as a probe, would have rerouted 49,781 nets and still left these pins out, so it was not kept. The next step is the one that the pins do not decide: route every net again from its kept guides after the repair.
