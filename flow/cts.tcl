# Fillet-CTA clock tree

source flow/libraries.tcl
read_db $::env(BUILD)/3_place.odb
source flow/parasitics.tcl
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um; the tree is routed on M4 to M7, and M5 has 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own and clocks them well before the registers; they are hung on the
# nearest register leaf after the tree is built instead.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree"

# Clone each clock gate that drives more than gate_limit registers, one clone for each group of registers
# On grt-b-12 the fill queue's 16 entry gates drove 128 registers each from one spot in the south strip (x 336 to
# 340 um, y 9 to 13 um): each gate and the branch that the tree builder grew below it took 150 ps, 57 ps more than
# an ungated leaf, and the branches' wires filled the gcells where revision B's overflow lay (runs/grt_a_16.rst).
# The registers are cut in halves along the wider side of their spread until each group holds at most gate_limit,
# and each group gets a copy of the gate, with the same enable, test enable and clock, at the group's centroid.
# Groups of up to 32 registers, each driven by an ICGx4, saw up to 93.9 ps of clock slew at TT on their routed wires
# (runs/signoff_a_9.rst), so a gate now takes at most 24, which the halving leaves at 16 for the 32- to 128-register
# words that most gates clock.
set gate_limit 24
proc gate_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [gate_groups [lrange $sorted $half end] $limit]]
}
set cloned 0
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $gate_limit} {
    continue
  }
  set groups [gate_groups $loads $gate_limit]
  set first 1
  foreach group $groups {
    set cx [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    if {$first} {
      set first 0
      $gate setLocation $cx [expr {$cy - $cy % 270}]
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] clkgate_clone_$clones]
    foreach pin {CLK ENA SE} {
      set source [[$gate findITerm $pin] getNet]
      if {$source ne "NULL"} {
        [$clone findITerm $pin] connect $source
      }
    }
    set clone_net [odb::dbNet_create $block clkgate_clone_net_$clones]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $cx [expr {$cy - $cy % 270}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  incr cloned
}
global_connect
detailed_placement
puts "cts: $cloned clock gates over $gate_limit registers cloned, $clones copies added"

# Build the tree from LVT buffers
# The core is 508 um wide and 127 um tall, so the trunk runs along the macro band; BUFx12 drives about 150 um of M5
# within the 60 ps clock slew that sign-off allows at the typical corner. Balance the levels across the clock gates,
# because without it the gated branches arrived 130 ps before the ungated registers and hold repair took 18,000 buffers.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -balance_levels -repair_clock_nets

# Drive each clock gate's registers from the gate itself
# The tree builder grows two or three buffer levels below each gate, so a gate was clocked 130 to 170 ps before its
# registers and its enable lost that time against a register's data input: the worst paths of grt-a-22 end at the
# enables of the data banks' write-buffer gates (-177.8 ps). At most gate_limit registers stand around each gate's
# centroid, driven by an ICGx8DC, whose output slew at TT is 45.5 ps into 46 fF where an ICGx4's is 89.7 ps (the kit's
# Liberty); clock_leaves.tcl still splits a spread leaf.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set flattened 0
set freed 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set top [[$gate findITerm GCLK] getNet]
  if {$top eq "NULL"} {
    continue
  }
  set buffers {}
  set sinks {}
  set pending [list $top]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {[llength $buffers] == 0 || [llength $sinks] > $gate_limit} {
    continue
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $top
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && $output ne $top} {
      odb::dbNet_destroy $output
    }
    incr freed
  }
  $gate swapMaster $gate_master
  incr flattened
}
global_connect
detailed_placement
puts "cts: $flattened clock gates drive their registers directly, $freed tree buffers below them removed"

# Return 1 when a clock net reaches its port through buffers alone, with no clock gate on the way
proc ungated {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Hang each SRAM on the ungated core clock tree one level above a register leaf, through a buffer of its own at its clock pin
# The buffer takes the place of the buffer above the leaf, so the SRAM is clocked one buffer stage before the registers
# beside it. Every SRAM input needs 50 ps of hold, and hung at the leaf's own level the SRAMs were clocked 68 ps after
# the line-tag write buffer's registers at the fast corner; hold repair then put 290 ps of hold buffers at SS on the
# line-tag SRAM's address pins, the worst setup path of grt-a-12.
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
      set parent [[$inst findITerm A] getNet]
      if {[ungated $parent clk]} {
        set upper [tree_driver $parent]
        if {$upper ne "NULL" && [[$upper findITerm A] getNet] ne "NULL"} {
          lappend leaves [list [[$upper findITerm A] getNet] {*}[$upper getLocation]]
        }
      }
      break
    }
  }
}
puts "cts: [llength $leaves] ungated register leaves of clk, each with the net above it"
foreach entry $sram_pins {
  lassign $entry iterm root
  set sram [$iterm getInst]
  if {![ungated $root clk]} {
    error "cts: [$sram getName] was not clocked by clk"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_net NULL
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  if {$best_net eq "NULL"} {
    error "cts: no register leaf found for [$sram getName]"
  }
  set index [lsearch -exact $sram_pins $entry]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$sram getBBox]
  if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
    set buffer_x [expr {[$box xMax] + [$sram_buffer getWidth]}]
  } else {
    set buffer_x [expr {[$box xMin] - 2 * [$sram_buffer getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {$pin_y - $pin_y % 270}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s through %s, %.0f um from the buffer above the leaf that it stands beside" [$sram getName] [$best_net getName] \
    [$buffer getName] [expr {double($best_distance) / $dbu}]]
}
global_connect

# Bring the leaf drivers to their registers
source flow/clock_leaves.tcl
detailed_placement

# Reorder the scan chains so that the flip-flops of each clock leaf follow each other
source flow/scan_restitch.tcl

# Time the built tree, with port budgets that follow it
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Legalize the tree buffers
detailed_placement

# Repair setup at the slow corner
# Bound the passes, since routing gives a second repair with better parasitics, and skip the last-gasp phase, which
# ran past half an hour on 6,000 failing endpoints after the bounded passes had ended.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 40 -skip_last_gasp

# Repair hold in both modes at both corners
# Shift mode adds the scan paths from each flip-flop's output to the next one's scan input, which the functional mode
# leaves untimed; the buffers sit on those scan-input branches alone.
# The kit's hold buffers (HB1xp67 to HB4xp67), which the platform's bar on its weak cells also catches, are freed for
# hold repair alone: the repair takes the buffer with the most delay per area, and at the fast corner HB4xp67 gives about
# 30 ps against BUFx2's 12 ps, where cts-a-3 needed 12,076 BUFx2-sized buffers for 3,726 endpoints.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -allow_setup_violations
read_sdc constraints/shift.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -allow_setup_violations
read_sdc constraints/func.sdc
# The functional constraints set no case analysis on the resets: take off the one that the shift constraints left.
unset_case_analysis [get_ports {rst_n presetn}]
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
detailed_placement
check_placement -verbose

write_db $::env(BUILD)/4_cts.odb

# Report timing and the tree
estimate_parasitics -placement
set report $::env(BUILD)/4_cts_report.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} >> $report
set clock_report_file $::env(BUILD)/4_cts_clock.txt
source flow/clock_report.tcl
