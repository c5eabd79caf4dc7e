# The global-route stage's route again on a routed-globally database, with another adjustment on M4 to M7
# Run from the project's root: DB=build/fillet_cta/5_1_grt.odb ADJ=0.05 [ADJ6=0.03] OUT=folder openroad -exit runs/probes/adjustment.tcl

source flow/libraries.tcl
read_db $::env(DB)
source flow/parasitics.tcl
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 $::env(ADJ)
if {[info exists ::env(ADJ6)]} {
  set_global_routing_layer_adjustment M6 $::env(ADJ6)
}
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $::env(OUT)/congestion.rpt -verbose
