# Fillet-CTA timing ECO: extraction of the routed database
#
# Extracts the routed layout (5_2_route.odb) and writes 5_3_eco_routed.spef for the repair (flow/eco.tcl). It runs in a
# session of its own and writes no database, because the extraction re-encodes every net's wire as a tree and drops
# the router's patches: on route-a-6's database the 281,055 patch rectangles were gone after it, and the ECO route
# that started from a database written after the extraction counted 6,577,937 violations in its 0th iteration.

source flow/libraries.tcl
read_db $::env(BUILD)/5_2_route.odb
source flow/parasitics.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(BUILD)/5_3_eco_routed.spef
