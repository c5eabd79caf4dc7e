# Outline from the synthesized area

source flow/libraries.tcl
read_verilog $::env(BUILD)/1_synth.v
link_design fillet_cta
source flow/scan_swap.tcl

# Sum the cells after scan and the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Size a core four times as long as it is tall at 50% utilization, in whole 2.16 um steps
set core_area [expr {($cell_area + $macro_area) / 0.50}]
set core_height [expr {round(sqrt($core_area / 4.0) / 2.16) * 2.16}]
set core_width [expr {round($core_area / $core_height / 2.16) * 2.16}]
puts [format "outline: %d cells of %.0f um2 after scan, macros %.0f um2, core %.2f by %.2f um (%.1f%%)" \
  $cells $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# Write the outline for both revisions
set out [open $::env(OUTLINE) w]
puts $out "# Fillet-CTA core outline"
puts $out "# Written by flow/derive_outline.tcl (make outline) from revision A: [format {%d cells of %.0f um2 after scan and %.0f um2 of macros at 50%%} $cells $cell_area $macro_area]."
puts $out ""
puts $out "set core_width [format %.2f $core_width]"
puts $out "set core_height [format %.2f $core_height]"
close $out
