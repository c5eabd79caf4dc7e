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
