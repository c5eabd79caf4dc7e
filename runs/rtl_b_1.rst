Revision B's rtl check on the RTL with the bank copies
======================================================

rtl-b-1
-------

Sign-off's rtl check alone, ``signoff run --only rtl -j 1`` with signoff 1.6d, on revision B at commit 6c2640e (bank copies of the TG operation). Revision B has no final database from this RTL yet, so the run read a copy of signoff/fillet_cta_quota.toml whose database entry named grt-b-8's global-route database (5_1_grt.odb: the scan-stitched, clock-tree and repaired netlist, without fillers). Every other entry was the project's. It ran beside route-a-6 on one core and ended in 687 s::

    PASS  rtl          6 of 6 items passed, 687 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more

Its items:

- ports: the same port bits as the RTL
- outputs: 294 of 294 outputs proved equal to the RTL
- registers: 18,857 of 18,857 registers' next states proved equal to the RTL
- clocks: 18,857 of 18,857 registers' clocks and edges proved equal to the RTL
- resets: 18,857 of 18,857 registers' resets and sets proved equal to the RTL
- macros: 1,764 of 1,764 macro inputs proved equal to the RTL

The earlier runs of the check on revision B (signoff 1.6 and before, on route-b-1's final netlist of the frozen RTL) left 78 RTL and 42 netlist registers without a partner and reported 9 outputs, 710 next states and 124 SRAM inputs as differing; the item in signoff/pending that stood for it started with 'tool:'. That item is now taken off the list. The check has not yet run on a final database of revision B, which a full sign-off run of a routed revision B will give.
