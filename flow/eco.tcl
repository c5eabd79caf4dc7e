# Fillet-CTA timing ECO on the routed database: repair
#
# Repairs the routed layout on its extracted parasitics (5_3_eco_routed.spef from flow/eco_extract.tcl), takes the wires
# off every signal net, keeping the guides, and writes 5_3_eco_repaired.odb. The ECO's route stage then routes all nets
# again from their guides (flow/detail_route.tcl under flow/route_retry.sh) and reports the slack after it
# (flow/eco_report.tcl).

source flow/libraries.tcl
read_db $::env(BUILD)/5_2_route.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time the routed wires as extracted (flow/eco_extract.tcl, in a session of its own that keeps this database's wires
# and the router's patches as routed), with the same parasitics at both corners
set spef $::env(BUILD)/5_3_eco_routed.spef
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

# Repair the clock leaves, then slew and capacitance, then setup, then hold in both modes, on the routed parasitics
# The repairs before routing ran on placement parasitics, where the broadcast nets into the data banks looked light
# (grt-a-7: BUFx2 stages driving 48 to 60 fF at 280 to 340 ps of slew on the worst setup path). The decaps come out
# first so that new cells find room. The kit's hold buffers serve hold as in the tree stage.
remove_fillers
# The incremental route keeps the global-route stage's layer reserves and its bound of five rip-up iterations past
# congestion: with the default fifty, the ECO probe on route-a-1's database spent over 20 minutes in FastRoute's maze
# passes at -end_incremental after half an hour of repair, on a layout that already kept overflow.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -start_incremental -allow_congestion -congestion_iterations 5
# Repair the clock leaf nets whose registers see too much clock slew, ahead of the data repairs that see their delay
source flow/eco_clock.tcl
lappend summary [eco_clock_leaves $block]
repair_design
# Setup repair takes 100 passes: on route-a-1's database the probe's 20 passes took setup from -454 to -227 ps and left
# 977 endpoints failing.
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 100 -skip_last_gasp
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -allow_setup_violations
read_sdc constraints/shift.sdc
repair_timing -hold -hold_margin 5 -allow_setup_violations
read_sdc constraints/func.sdc
# The functional constraints set no case analysis on the resets: take off the one that the shift constraints left.
unset_case_analysis [get_ports {rst_n presetn}]
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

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
set places_after [cell_places $block]
set moved {}
foreach {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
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
puts "eco: [dict size $moved] cells added, moved or resized, $changed nets changed"

# Put the decaps back into the gaps before the changed nets are routed, so that the router sees them
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* \
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Take the wires off every signal and clock net, keeping their guides, so that the route stage routes the whole layout
# again. Routing only the changed nets on route-a-6's repaired database stopped every 20 minutes or so with DRT-1231
# on pins of nets that the repair had not touched, 1.4 to 3.8 um from its nearest changed cell, and route-a-4's
# continuation without any change met the same error (runs/eco_a_1.rst).
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: took the wires off $unrouted nets"
lappend summary "eco: [dict size $moved] cells added, moved or resized, $changed nets changed, wires taken off all $unrouted routed nets"

write_db $::env(BUILD)/5_3_eco_repaired.odb
set out [open $::env(BUILD)/5_3_eco_repair.txt w]
puts $out [join $summary \n]
close $out
