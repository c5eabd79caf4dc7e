# Fillet-CTA timing ECO on the routed database: repair
#
# Repairs the routed layout ECO_IN (5_2_route.odb) on its extracted parasitics ECO_SPEF (5_3_eco_routed.spef from
# flow/eco_extract.tcl), takes the wires off the nets that the repair changed and their neighbours, keeping the guides,
# and writes ECO_OUT (5_3_eco_repaired.odb) and its summary ECO_SUMMARY (5_3_eco_repair.txt). The ECO's route stage then
# routes those nets (flow/detail_route.tcl under flow/route_retry.sh) and reports the slack after it
# (flow/eco_report.tcl). The second round reads the first round's routed database and extraction.

proc eco_file {name default} {
  return $::env(BUILD)/[expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

source flow/libraries.tcl
read_db [eco_file ECO_IN 5_2_route.odb]
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time the routed wires as extracted (flow/eco_extract.tcl, in a session of its own that keeps this database's wires
# and the router's patches as routed), with the same parasitics at both corners
# The repair times the nets that it changes without wires, since the resizer stops with EST-0104 (inconsistent
# parasitics state) when a placement estimate precedes the SPEF. eco-a-9's route took setup from the repair's -12.5 ps
# to -93.5 ps, and the second round repairs with a setup margin for that.
set spef [eco_file ECO_SPEF 5_3_eco_routed.spef]
foreach corner $::corners {
  read_spef -corner $corner $spef
}

# Report the slack in both modes before the ECO
source flow/eco_slack.tcl
set summary [list [eco_slack before]]

# Record each net's pins, to find the nets whose connections the repair changes
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Record each cell's master and place, to find the cells that the repair moved or resized
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}
set pins_before [net_pins $block]
set places_before [cell_places $block]

# Record the access point that the route chose for each pin, to find the pins whose access the ECO's placement changes
proc access_points {block} {
  set points {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set aps {}
      foreach ap [$iterm getPrefAccessPoints] {
        lappend aps "[$ap getPoint] [[$ap getLayer] getName]"
      }
      dict set points "[$inst getName]/[[$iterm getMTerm] getName]" [lsort $aps]
    }
  }
  return $points
}
set access_before [access_points $block]

# Repair the clock leaves, then slew and capacitance, then setup, then hold in both modes, on the routed parasitics
# The repairs before routing ran on placement parasitics, where the broadcast nets into the data banks looked light
# (grt-a-7: BUFx2 stages driving 48 to 60 fF at 280 to 340 ps of slew on the worst setup path). The decaps come out
# first so that new cells find room. The kit's hold buffers serve hold as in the tree stage. ECO_SETUP_MARGIN (0 ps) is
# the setup repairs' margin; the second round takes 10 ps for the nets that its route changes after the repair.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
remove_fillers
# The incremental route keeps the global-route stage's layer reserves and its bound of five rip-up iterations past
# congestion: with the default fifty, the ECO probe on route-a-1's database spent over 20 minutes in FastRoute's maze
# passes at -end_incremental after half an hour of repair, on a layout that already kept overflow.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -start_incremental -allow_congestion -congestion_iterations 5

# Take the useful-skew buffers off the SRAMs' clock pins
# An earlier rule of the skew step gave data bank 7's SRAM a BUFx2 in eco-a-9, and its clock then arrived 98 ps later,
# not the 25 ps that the buffer gives a register, which broke hold into its write data by up to 41 ps at FF.
set macro_skew {}
foreach inst [$block getInsts] {
  if {![string match eco_skew_* [$inst getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getInst] isBlock]} {
      lappend macro_skew [$inst getName]
      break
    }
  }
}
if {[llength $macro_skew] > 0} {
  remove_buffers {*}$macro_skew
}
lappend summary "eco: [llength $macro_skew] useful-skew buffers taken off SRAM clock pins [join $macro_skew { }]"

# Repair the clock leaf nets whose registers see too much clock slew, ahead of the data repairs that see their delay
source flow/eco_clock.tcl
lappend summary [eco_clock_leaves $block]
# Setup first by threshold-voltage swaps alone: the kit's LVT, RVT and SLVT flavours of a cell share its outline and pin
# shapes, so a swap keeps every wire as routed and needs no new route. eco-a-3 made 1,825 of its 3,014 changes so.
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes 100 -sequence vt_swap -skip_last_gasp
# Setup repair takes 100 passes: on route-a-1's database the probe's 20 passes took setup from -454 to -227 ps and left
# 977 endpoints failing.
# With ECO_SIZE_ONLY set (the second round), setup is repaired by sizes and flavours alone and repair_design does not
# run. A new net has no wire in the repair's timing, and in eco-a-9 a wire buffer that repair_design had put on the
# input fb_wr_req_ready's fanout drove 26 fF at 131 ps of slew after the route. A resized cell keeps its nets' extracted
# parasitics.
set setup_moves {}
if {[info exists ::env(ECO_SIZE_ONLY)] && $::env(ECO_SIZE_ONLY)} {
  set setup_moves {-skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap}
} else {
  repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes 100 -skip_last_gasp {*}$setup_moves

# Give the registers that still miss setup a later clock where their other paths have room, then repair setup again
source flow/eco_skew.tcl
lappend summary [eco_skew $block]
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes 100 -skip_last_gasp {*}$setup_moves

# Repair hold with 5 ps of margin in both modes
# The route keeps the clock nets of the changed cells' neighbours, so the route changes hold little. With 15 ps, eco-a-6
# added 3,240 hold buffers and took the wires off 45,824 nets, against 26 buffers and 8,040 nets with 5 ps.
# The functional repair keeps setup slack.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5
read_sdc constraints/shift.sdc
repair_timing -hold -hold_margin 5 -allow_setup_violations
read_sdc constraints/func.sdc
# The functional constraints set no case analysis on the resets: take off the one that the shift constraints left.
unset_case_analysis [get_ports {rst_n presetn}]

# Win back functional setup from the shift-mode hold buffers by sizes and flavours alone
# The shift-mode repair sees no functional setup, and in eco-a-8 it put an HB4xp67 on the input mmu_req_data[33]
# ahead of u_alloc.ur_valid, which took functional setup from +0.1 ps to -74.2 ps. This repair removes no buffer.
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -skip_last_gasp
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
lappend summary [eco_slack repaired]

# Legalize the new and resized cells alone, holding every other cell where it is
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Count the nets whose pins changed or whose cells moved, for the record
# A cell that kept its place and changed only its flavour (the master's name up to _ASAP7_75t_) keeps its wires.
proc cell_kind {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} kind
  return $kind
}
set places_after [cell_places $block]
set moved {}
set swapped 0
foreach {name place} $places_after {
  if {![dict exists $places_before $name]} {
    dict set moved $name 1
    continue
  }
  set before [dict get $places_before $name]
  if {$before eq $place} {
    continue
  }
  if {[lrange $before 1 end] eq [lrange $place 1 end] && [cell_kind [lindex $before 0]] eq [cell_kind [lindex $place 0]]} {
    incr swapped
  } else {
    dict set moved $name 1
  }
}
set changed 0
foreach {name pins} [net_pins $block] {
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$touched} {
    foreach pin $pins {
      if {[dict exists $moved [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    incr changed
  }
}
global_route -end_incremental -allow_congestion -congestion_iterations 5
puts "eco: $swapped cells swapped to another flavour in place, [dict size $moved] cells added, moved or resized, $changed nets changed"

# Put the decaps back into the gaps before the changed nets are routed, so that the router sees them
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* \
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Take the wires off the changed nets and off every data net with a pin on a cell in the same row as a changed cell
# and within ECO_REACH um (4) of it, or in the next row and within ECO_ROW_REACH um, keeping their guides
# The router computes the access points of the pins around a new or moved cell afresh, and on route-a-6's repaired
# database it stopped with DRT-1231 on pins of untouched nets 1.4 to 3.8 um from the nearest changed cell
# (runs/eco_a_1.rst). The router chooses the access patterns of the cells along a row together. Those nets are
# routed again with the changed ones, and route_retry.sh unroutes any further pin that the router names; every other
# wire stays as routed. The rule first took in the rows above and below as well, and on route-a-8 it took the wires
# off 114,604 of 139,031 nets (eco-a-4). It now takes in a cell of the row above or below only within ECO_ROW_REACH um
# (1): eco-a-9's route stopped three times with DRT-1231, 16 to 40 minutes in, at data and scan-enable pins of
# registers in those rows beside new cells, and each stop started the route again from its 0th iteration.
set reach_um [expr {[info exists ::env(ECO_REACH)] ? $::env(ECO_REACH) : 4}]
set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
set row_reach_um [expr {[info exists ::env(ECO_ROW_REACH)] ? $::env(ECO_ROW_REACH) : 1}]
set row_reach [expr {round($row_reach_um * [$block getDbUnitsPerMicron])}]
set bin_size [expr {10 * [$block getDbUnitsPerMicron]}]
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]" $inst
}
# Find the clock nets, from the clock pins back through the tree's buffers and gates to the port
# A neighbour's clock net keeps its wires: a rerouted tree net shifts the arrival at every register below it.
set clock_nets {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked]} {
      dict set clock_nets [$net getName] 1
      break
    }
  }
}
set frontier [dict keys $clock_nets]
while {[llength $frontier] > 0} {
  set next {}
  foreach name $frontier {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isBlock]} {
      continue
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend inputs [$iterm getNet]
      }
    }
    # Follow buffers and inverters alone; a clock gate's clock input is a clock pin already
    if {[llength $inputs] == 1 && ![dict exists $clock_nets [[lindex $inputs 0] getName]]} {
      dict set clock_nets [[lindex $inputs 0] getName] 1
      lappend next [[lindex $inputs 0] getName]
    }
  }
  set frontier $next
}
puts "eco: [dict size $clock_nets] clock nets"

# Take the wires off a neighbour's clock net only where its pin lies within ECO_CLOCK_REACH um (1) of a moved cell
# eco-a-6's route stopped 1 hour 5 minutes in with DRT-1231 at a clock gate's clock pin whose net it had kept, beside
# moved cells, and route_retry.sh then starts the route again from its first iteration.
set clock_reach_um [expr {[info exists ::env(ECO_CLOCK_REACH)] ? $::env(ECO_CLOCK_REACH) : 1}]
set clock_reach [expr {round($clock_reach_um * [$block getDbUnitsPerMicron])}]
set clock_unrouted 0

set reroute {}
foreach {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set reroute $name 1
  }
}
foreach name [dict keys $moved] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {[$box xMin] / $bin_size}]
  set row [expr {[$box yMin] / $bin_size}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}] [expr {$row + $dy}]"
      if {![dict exists $bins $key]} {
        continue
      }
      foreach near [dict get $bins $key] {
        set other [$near getBBox]
        set same_row [expr {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]}]
        set next_row [expr {[$other yMin] == [$box yMax] || [$other yMax] == [$box yMin]}]
        set row_gap [expr {max(0, [$other xMin] - [$box xMax], [$box xMin] - [$other xMax])}]
        if {!($same_row && $row_gap <= $reach) && !($next_row && $row_gap <= $row_reach)} {
          continue
        }
        foreach iterm [$near getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
          }
          if {![dict exists $clock_nets [$net getName]]} {
            dict set reroute [$net getName] 1
            continue
          }
          set pin [$iterm getBBox]
          set gap [expr {max(0, [$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax])}]
          if {$gap <= $clock_reach && ![dict exists $reroute [$net getName]]} {
            dict set reroute [$net getName] 1
            incr clock_unrouted
          }
        }
      }
    }
  }
}
set unrouted 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}

# Take the wires off every net with a pin whose access point moved
# The router computes each pin's access points afresh, and a cell's valid access points depend on its neighbours. A
# kept wire that reaches its pin at a point that is no longer an access point stops the route with DRT-1231 when a
# worker whose box holds that wire but none of the pin's new access points takes up the net: eco-a-1, eco-a-6, eco-a-9
# and eco-a-11 stopped so, up to 38 minutes in, at pins of untouched nets beside moved cells. The router's own pin
# access step runs here on the repaired placement, and each kept net with a pin whose preferred access points differ
# from the route's is routed again.
pin_access
set access_after [access_points $block]
set access_unrouted 0
set access_pins 0
dict for {pin aps} $access_after {
  if {[dict exists $access_before $pin] && [dict get $access_before $pin] eq $aps} {
    continue
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  incr access_pins
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
    incr access_unrouted
  }
}
puts "eco: $access_pins pins have new access points; took the wires off $access_unrouted more nets for them"
lappend summary "eco: $access_pins pins with new access points, wires taken off $access_unrouted more nets"

set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
puts "eco: took the wires off $unrouted nets, $changed of them changed and $clock_unrouted neighbours' clock nets; $routed_nets nets keep their wires"
lappend summary "eco: $swapped cells swapped in place, [dict size $moved] cells added, moved or resized, $changed nets changed, wires taken off $unrouted nets ($clock_unrouted neighbours' clock nets), $routed_nets kept"

write_db [eco_file ECO_OUT 5_3_eco_repaired.odb]
set out [open [eco_file ECO_SUMMARY 5_3_eco_repair.txt] w]
puts $out [join $summary \n]
close $out
