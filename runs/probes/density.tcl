# Global placement at one target density, the standard-cell area in 40 um columns, and a global route before any repair
# Run from the project's root: BUILD=build/fillet_cta DENSITY=0.65 OUT=folder openroad -exit runs/probes/density.tcl

source flow/libraries.tcl
read_db $::env(BUILD)/2_floorplan.odb
source flow/parasitics.tcl
global_placement -density $::env(DENSITY) -pad_left 1 -pad_right 1
write_db $::env(OUT)/global.odb

# Standard-cell area by 40 um column, without taps, fillers and decaps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set column {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set x [expr {int([lindex [$inst getLocation] 0] / double($dbu) / 40) * 40}]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set column($x) [expr {[info exists column($x)] ? $column($x) + $area : $area}]
}
foreach x [lsort -integer [array names column]] {
  puts [format "density: x %d um: %.0f um2" $x $column($x)]
}

# Route with the global-route stage's adjustments
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $::env(OUT)/congestion.rpt
