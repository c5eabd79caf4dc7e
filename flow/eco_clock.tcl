# Fillet-CTA timing ECO: repair of the clock leaf nets' slew
#
# Sourced by flow/eco.tcl on the routed layout with its extracted parasitics. The tree builder put some leaf buffers of
# the gated branches (the fill queue's slot clocks, the entry clocks of data banks 6 and 7) 70 to 100 um from their
# registers, and some leaf buffers of the free tree (BUFx8) drive 20 registers over a wide cluster. On route-a-6 their
# registers saw up to 118 ps of clock slew at SS and 113 ps at TT, against the specification's 60 ps (runs/route_a_6.rst).
#
# eco_clock_leaves finds each clock net with a register clock pin over eco_clock_slew ps at the first corner and
#  - adds a BUFx12 at the centroid of its loads, driving them all, where its driver stands more than eco_clock_reach um
#    from that centroid;
#  - otherwise, where a register's slew is over eco_clock_split ps or the driver is not a BUFx8, splits the loads into
#    two halves along their wider spread and adds a BUFx12 at the centroid of each half, driving that half;
#  - otherwise sizes the BUFx8 driver up to BUFx12.
# The new buffers join the tree's leaf level, one stage deeper; the timing repair after it sees their delay.

set eco_clock_slew 55
set eco_clock_reach 30
set eco_clock_split 75

proc eco_clock_leaves {block} {
  global eco_clock_slew eco_clock_reach eco_clock_split
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  set worst {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $eco_clock_slew} {
      set net [get_nets -of_objects $pin]
      set name [get_full_name $net]
      dict set nets $name $net
      if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
        dict set worst $name $slew
      }
    }
  }
  set added 0
  set sized 0
  foreach {name sta_net} $nets {
    set net [sta::sta_to_db_net $sta_net]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set loads {}
    set sx 0
    set sy 0
    foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend loads [list $pin $x $y]
    }
    if {$driver eq "NULL" || [llength $loads] == 0} {
      puts "eco_clock: $name has no driver or no loads; left as it is"
      continue
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    set box [[$driver getInst] getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set reach [expr {(abs($dx - $cx) + abs($dy - $cy)) / $dbu}]
    if {$reach > $eco_clock_reach} {
      set pins [lmap load $loads {lindex $load 0}]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
        -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] \
        -buffer_name eco_clkbuf_$added -net_name eco_clknet_$added
      puts [format "eco_clock: %s driver %.0f um from its %d loads: BUFx12 eco_clkbuf_%d at their centroid" \
        $name $reach [llength $loads] $added]
      incr added
    } elseif {([dict get $worst $name] > $eco_clock_split || ![string match BUFx8_* [[[$driver getInst] getMaster] getName]]) \
        && [llength $loads] > 1} {
      # Split along the wider spread of the loads
      set xs [lsort -real [lmap load $loads {lindex $load 1}]]
      set ys [lsort -real [lmap load $loads {lindex $load 2}]]
      set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
      set sorted [lsort -real -index $axis $loads]
      set half [expr {[llength $sorted] / 2}]
      foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set px 0
        set py 0
        set pins {}
        foreach load $part {
          set px [expr {$px + [lindex $load 1]}]
          set py [expr {$py + [lindex $load 2]}]
          lappend pins [lindex $load 0]
        }
        set px [expr {$px / [llength $part]}]
        set py [expr {$py / [llength $part]}]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
          -location [list [expr {$px / $dbu}] [expr {$py / $dbu}]] \
          -buffer_name eco_clkbuf_$added -net_name eco_clknet_$added
        incr added
      }
      puts [format "eco_clock: %s at %.0f ps, driver %.0f um from its %d loads: split in two, a BUFx12 for each half" \
        $name [dict get $worst $name] $reach [llength $loads]]
    } elseif {[string match BUFx8_* [[[$driver getInst] getMaster] getName]]} {
      set inst [$driver getInst]
      set flavor [lindex [split [[$inst getMaster] getName] _] end]
      $inst swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_$flavor]
      puts [format "eco_clock: %s driver %s at %.0f um from its %d loads: sized up to BUFx12" \
        $name [$inst getName] $reach [llength $loads]]
      incr sized
    } else {
      puts [format "eco_clock: %s driver %s at %.0f um from its %d loads: left as it is" \
        $name [[$driver getInst] getName] $reach [llength $loads]]
    }
  }
  return "eco_clock: [dict size $nets] clock nets over $eco_clock_slew ps, $added buffers added, $sized drivers sized up"
}
