# Fillet-CTA core outline
# Written by flow/derive_outline.tcl (make outline) from revision A: 107515 cells of 15359 um2 after scan and 16950 um2 of macros at 50%.

set core_width 507.60
set core_height 127.44
