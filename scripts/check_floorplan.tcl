# Floorplan and scan check

# Read the placed database, and apply a test case's edits when one is given
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach sram {fakeram7_256x34 fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/$sram.lef
}
read_db $::env(ODB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "check_floorplan: applying $::env(CASE)"
  source $::env(CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Print one result line
proc result {name problems {figure ""}} {
  if {[llength $problems]} {
    puts "check_floorplan: FAIL $name: [join [lrange $problems 0 4] {; }][expr {[llength $problems] > 5 ? " and [expr {[llength $problems] - 5}] more" : ""}]"
    incr ::failures
  } else {
    puts "check_floorplan: pass $name $figure"
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Check the outline: four times as long as tall, cells and macros at most 55% of the core
set problems {}
set aspect [expr {$core_width / $core_height}]
if {$aspect < 3.6 || $aspect > 4.4} {
  lappend problems [format "core %.1f by %.1f um is %.2f times as long as tall" $core_width $core_height $aspect]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]
if {$utilization > 55.0} {
  lappend problems [format "utilization %.1f%% is over 55%%" $utilization]
}
result outline $problems [format "(%.2f by %.2f um, %.1f%% utilization)" $core_width $core_height $utilization]

# Check the band: 20 macros in one band of about 84 um, centered
set problems {}
if {[llength $macros] != 20} {
  lappend problems "[llength $macros] macros, not 20"
}
set bottoms [lmap inst $macros {[$inst getBBox] yMin}]
set tops [lmap inst $macros {[$inst getBBox] yMax}]
set band_bottom [um [tcl::mathfunc::min {*}$bottoms]]
set band_top [um [tcl::mathfunc::max {*}$tops]]
if {$band_top - $band_bottom > 85.0} {
  lappend problems [format "band %.2f um tall" [expr {$band_top - $band_bottom}]]
}
set core_middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]
if {abs(($band_top + $band_bottom) / 2 - $core_middle) > 1.2} {
  lappend problems [format "band centered at %.2f um, core at %.2f um" [expr {($band_top + $band_bottom) / 2}] $core_middle]
}
result band $problems [format "(y %.2f to %.2f um)" $band_bottom $band_top]

# Return the side of a macro that holds its M4 pins
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

# Check orientation: every macro faces another across a channel, and backs onto a macro or a bay
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set facing ""
  set facing_gap 1e9
  set backing_gap 1e9
  set backing ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    set east_gap [um [expr {[$other_box xMin] - [$box xMax]}]]
    set west_gap [um [expr {[$box xMin] - [$other_box xMax]}]]
    set front [expr {[pin_side $inst] eq "east" ? $east_gap : $west_gap}]
    set back [expr {[pin_side $inst] eq "east" ? $west_gap : $east_gap}]
    if {$front >= 0 && $front < $facing_gap} {
      set facing_gap $front
      set facing $other
    }
    if {$back >= 0 && $back < $backing_gap} {
      set backing_gap $back
      set backing $other
    }
  }
  if {$facing eq "" || [pin_side $facing] eq [pin_side $inst] || $facing_gap < 14.0 || $facing_gap > 40.0} {
    lappend problems "[$inst getName] ([$inst getOrient]) does not face a macro across a channel of 14 to 40 um"
  }
  if {$backing ne "" && $backing_gap < 14.0 && ([pin_side $backing] eq [pin_side $inst] || $backing_gap > 2.0)} {
    lappend problems "[$inst getName] ([$inst getOrient]) neither abuts its back-to-back neighbour nor leaves a bay"
  }
}
result orientation $problems "(pairs face shared channels)"

# Check keep-outs: no row or cell within 2 um of a macro's sides or 1 um of its top and bottom
set problems {}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 1 * $dbu}] \
    [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 1 * $dbu}]]
}
proc inside {keepouts x1 y1 x2 y2} {
  foreach keepout $keepouts {
    lassign $keepout name kx1 ky1 kx2 ky2
    if {$x1 < $kx2 && $kx1 < $x2 && $y1 < $ky2 && $ky1 < $y2} {
      return $name
    }
  }
  return ""
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set macro [inside $keepouts [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$macro ne ""} {
    lappend problems "row [$row getName] reaches into the keep-out of $macro"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set macro [inside $keepouts [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$macro ne ""} {
    lappend problems "[$inst getName] lies in the keep-out of $macro"
  }
}
result keep-outs $problems "(2 um beside, 1 um above and below each macro)"

# Return the edge that a pin lies on
proc edge {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# Return the west and east edges of one memory's macros
proc memory_span {master_name} {
  set xs {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# Check pin sides: L2 north over the index and central bay, frame buffer south under the central bay and
# the first banks, MMU, APB and test west, clock and reset north within 20 um of the middle
set problems {}
lassign [memory_span fakeram7_256x34] index_west index_east
lassign [memory_span fakeram7_256x32] tags_west tags_east
set bank_easts {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend bank_easts [[$inst getBBox] xMax]
  }
}
set first_banks_east [lindex [lsort -integer $bank_easts] 3]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend problems "$name is not placed"
    continue
  }
  set side [edge $bterm]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  switch -glob $name {
    l2_* { set want north; set span [list $index_west $tags_west] }
    fb_* { set want south; set span [list $index_east $first_banks_east] }
    clk - rst_n { set want north; set span [list [expr {$middle - 20 * $dbu}] [expr {$middle + 20 * $dbu}]] }
    default { set want west; set span {} }
  }
  if {$side ne $want} {
    lappend problems "$name on the $side edge, not $want"
  } elseif {[llength $span] && ($x < [lindex $span 0] || $x > [lindex $span 1])} {
    lappend problems [format "%s at x %.2f um, outside %.2f to %.2f um" $name [um $x] [um [lindex $span 0]] [um [lindex $span 1]]]
  }
  if {$layer ni {M4 M5}} {
    lappend problems "$name on $layer"
  }
}
result "pin sides" $problems "([llength [$block getBTerms]] ports)"

# Return the port that drives a net, through clock gates and buffer chains
proc clock_source {net} {
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Return the flip-flop that drives a net, through buffers and inverters
proc driving_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      return $driver
    }
    if {![regexp {^(INV|BUF|HB)} $master]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Return 1 when a register's data comes from a register on another clock within four gates
proc crosses_domain {inst domain} {
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[regexp {^(SDFH|DFF)} [[$driver getMaster] getName]]} {
          if {[clock_source [[$driver findITerm CLK] getNet]] ne $domain} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set pending $next
  }
  return 0
}

# Return the scan flip-flops that a net feeds on SI, through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[$iterm isInputSignal] && [regexp {^(INV|BUF|HB)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Check scan: 16 chains from scan_in to scan_out, one clock each, pclk alone in its chain, clk chains balanced,
# every scan flip-flop shifting on scan_en, and no chain ending on a synchronizer's first stage
set problems {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[clock_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend problems "[$inst getName] does not shift on scan_en"
    }
  }
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![string match DFFASRHQN* [[$inst getMaster] getName]]} {
    lappend problems "[$inst getName] is not a scan flip-flop"
  }
}
set chained 0
set lengths {}
set pclk_chains 0
for {set index 0} {$index < 16} {incr index} {
  set port_in [$block findBTerm "scan_in\[$index\]"]
  set port_out [$block findBTerm "scan_out\[$index\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    lappend problems "chain $index has no scan ports"
    continue
  }
  set net [$port_in getNet]
  set domains {}
  set count 0
  set last ""
  while {$net ne "NULL" && [llength [set loads [scan_loads $net]]] == 1} {
    set last [lindex $loads 0]
    dict set domains [clock_source [[$last findITerm CLK] getNet]] 1
    incr count
    set net [[$last findITerm QN] getNet]
    if {$count > $scan_flops} {
      break
    }
  }
  if {$net eq "NULL" || [driving_flop [$port_out getNet]] ne $last || $last eq ""} {
    lappend problems "chain $index does not reach scan_out\[$index\] after $count flip-flops"
    continue
  }
  if {[dict size $domains] != 1} {
    lappend problems "chain $index mixes clocks [dict keys $domains]"
  }
  if {[crosses_domain $last [dict keys $domains]]} {
    lappend problems "chain $index ends on [$last getName], which takes data from the other clock"
  }
  if {[dict keys $domains] eq "pclk"} {
    incr pclk_chains
  } else {
    lappend lengths $count
  }
  incr chained $count
}
if {$chained != $scan_flops} {
  lappend problems "$chained of $scan_flops scan flip-flops are on chains"
}
if {$pclk_chains != 1} {
  lappend problems "$pclk_chains chains hold pclk flip-flops, not one"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "clk chains from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"
}
result scan $problems "($scan_flops flip-flops on 16 chains)"

# Check layers: signals routed on M1 to M7 in the flow's settings and the database, the grid topped by M8 and M9
set problems {}
set settings [open flow/parasitics.tcl]
set text [read $settings]
close $settings
if {![regexp {set_routing_layers -signal M([0-9])-M([0-9])} $text -> lowest highest] || $highest > 7 || $lowest < 1} {
  lappend problems "flow/parasitics.tcl routes signals outside M1 to M7"
}
set supply_layers {}
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      dict set supply_layers [$layer getName] 1
    }
  }
  set wire [$net getWire]
  if {!$special && $wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$operation in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] &&
          [[$decoder getLayer] getRoutingLevel] > 7} {
        lappend problems "[$net getName] is routed on [[$decoder getLayer] getName]"
        break
      }
    }
  }
}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    lappend problems "the grid has no $layer"
  }
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] ne "M9"} {
    lappend problems "$name has no pin on M9"
  }
}
result layers $problems "(signals M$lowest to M$highest, grid [join [lsort [dict keys $supply_layers]] { }])"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
