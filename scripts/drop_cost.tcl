# Fillet-CTA revision figures
#
# Usage: ODB=... [SPEF=...] [OUT=...] CORNERS="slow fast" openroad -exit scripts/drop_cost.tcl

source flow/libraries.tcl
read_db $::env(ODB)
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# Time on the extracted wires where given, else on the placement estimate
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(SPEF)
  }
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Count the logic cells, leaving out fill, decaps and taps
set cells 0
set area 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Report the allocator's own loop and the worst slack at each corner
# Each search invalidates the paths of the one before, so each figure is read at once.
proc corner_slack {corner kind} {
  set worst {}
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "drop_cost: no $kind path at $corner"
  }
  return $worst
}
set alloc [get_cells u_alloc.*]
set loop [lindex [find_timing_paths -path_delay max -from $alloc -to $alloc -group_path_count 1] 0]
if {$loop eq ""} {
  error "drop_cost: no path inside the allocator"
}
set loop_line [format "drop_cost: allocator loop at SS %.1f ps, into %s" [expr {[$loop slack] * 1e12}] [get_full_name [$loop pin]]]
set lines [list \
  "drop_cost: odb $::env(ODB)" \
  "drop_cost: parasitics $parasitics" \
  [format "drop_cost: logic cells %d, standard-cell area %.0f um2" $cells $area] \
  [format "drop_cost: setup at SS %.1f ps, hold at SS %.1f ps" [corner_slack slow max] [corner_slack slow min]] \
  [format "drop_cost: setup at FF %.1f ps, hold at FF %.1f ps" [corner_slack fast max] [corner_slack fast min]] \
  $loop_line]
foreach line $lines {
  puts $line
}
if {[info exists ::env(OUT)]} {
  set out [open $::env(OUT) w]
  puts $out [join $lines \n]
  close $out
}
