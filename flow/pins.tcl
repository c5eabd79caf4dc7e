# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Return the ports that match the patterns, in bus order
proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Return the west and east edges of a memory's macros, west to east
proc macro_edges {master_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set edges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  return [lsort -real -index 0 $edges]
}

# Spread pins evenly over a span of an edge, on the layer's tracks two or more apart
proc spread {names edge layer from to} {
  set count [llength $names]
  set pitch [expr {floor(($to - $from) / $count / 0.096) * 0.096}]
  if {$pitch < 0.096} {
    error "pins: [llength $names] pins do not fit between [format %.1f $from] and [format %.1f $to] um on the $edge edge"
  }
  set start [expr {$from + (($to - $from) - $pitch * ($count - 1)) / 2.0}]
  set start [expr {0.012 + round(($start - 0.012) / 0.048) * 0.048}]
  set position $start
  foreach name $names {
    switch $edge {
      north { place_pin -pin_name $name -layer $layer -location [list $position [expr {$::die_top - 0.12}]] -pin_size {0.024 0.240} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $position [expr {$::die_bottom + 0.12}]] -pin_size {0.024 0.240} -force_to_die_boundary }
      west { place_pin -pin_name $name -layer $layer -location [list [expr {$::die_left + 0.12}] $position] -pin_size {0.240 0.024} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
  puts [format "pins: %3d on the %-5s edge from %7.2f to %7.2f um, %.3f um apart" $count $edge $start [expr {$position - $pitch}] $pitch]
}

set index_west [lindex [macro_edges fakeram7_256x34] 0 0]
set index_east [lindex [macro_edges fakeram7_256x34] end 1]
set tags_west [lindex [macro_edges fakeram7_256x32] 0 0]
set first_banks_east [lindex [macro_edges fakeram_256x128] 3 1]

# Place the L2 port on the north edge above the index pair and the central bay
spread [ports l2_*] north M5 $index_west $tags_west

# Place the clock and reset at the middle of the north edge
set middle [expr {($die_left + $die_right) / 2.0}]
spread {clk rst_n} north M5 [expr {$middle - 0.5}] [expr {$middle + 0.5}]

# Place the frame-buffer channels on the south edge under the central bay, the tags and the first two bank pairs
spread [ports fb_*] south M5 $index_east $first_banks_east

# Place the MMU port, APB and test pins on the west edge, MMU to the north
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set west_pins [concat [ports mmu_*] [ports pclk presetn apb_*] [ports scan_en test_mode scan_in* scan_out*]]
spread [lreverse $west_pins] west M4 $core_bottom $core_top
