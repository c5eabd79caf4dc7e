# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the port that clocks a net, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 256} {incr depth} {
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
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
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

# Sort the scan flip-flops by clock, and mark each synchronizer's first stage and other crossing registers
set domains [dict create clk {} pclk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    error "scan_stitch: [$inst getName] is clocked from '$source', neither clk nor pclk"
  }
  set box [$inst getBBox]
  dict lappend domains $source [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[crosses_domain $inst $source]} {
    dict set first_stages [$inst getName] 1
  }
}
puts "scan_stitch: [llength [dict get $domains clk]] clk and [llength [dict get $domains pclk]] pclk flip-flops, [dict size $first_stages] registers taking data from the other clock"

# Order a chain out along its lower half from west to east and back along its upper half
proc order_chain {flops} {
  set by_height [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_height] / 2}]
  set out [lsort -integer -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $by_height $half end]]
  return [lmap flop [concat $out $back] {lindex $flop 0}]
}

# Keep each chain from ending on a synchronizer's first stage by moving crossing registers up the chain
proc clear_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index > 0 && [dict exists $::first_stages [[lindex $chain $index] getName]]} {incr index -1} {}
  if {$index != $last} {
    set chain [concat [lrange $chain 0 [expr {$index - 1}]] [lrange $chain [expr {$index + 1}] end] [list [lindex $chain $index]]]
  }
  return $chain
}

# Chain 0 holds the pclk flip-flops; the clk flip-flops fill chains 1 to 15 in bands from south to north
set chains [list [order_chain [dict get $domains pclk]]]
set clk_flops [lsort -integer -index 2 [dict get $domains clk]]
set count [llength $clk_flops]
for {set chain 0} {$chain < 15} {incr chain} {
  set from [expr {$chain * $count / 15}]
  set to [expr {($chain + 1) * $count / 15 - 1}]
  lappend chains [order_chain [lrange $clk_flops $from $to]]
}

# Return the net on a flip-flop's QN, creating it if the output was unused
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_QN"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out, taking scan_out off its tie cell
set index 0
foreach chain $chains {
  set chain [clear_end $chain]
  set port_in [$block findBTerm "scan_in\[$index\]"]
  set net [$port_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port_in connect $net
  }
  set length 0
  set previous ""
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    if {$previous ne ""} {
      set length [expr {$length + abs([[$inst getBBox] xMin] - [[$previous getBBox] xMin]) + abs([[$inst getBBox] yMin] - [[$previous getBBox] yMin])}]
    }
    set previous $inst
  }
  set port_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port_out getNet]
  $port_out disconnect
  $port_out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts [format "scan_stitch: chain %2d %4d flip-flops, %7.0f um, ends on %s" $index [llength $chain] \
    [expr {$length / double($dbu)}] [[lindex $chain end] getName]]
  incr index
}
