# Congestion at placement

source flow/libraries.tcl
read_db $::env(BUILD)/3_place.odb
source flow/parasitics.tcl

# Route globally with the platform's 25% reserve on M2 to M7, keeping going past overflow to map it
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $::env(BUILD)/3_congestion.rpt
