# Fillet-CTA timing ECO: useful skew at the capture registers

# Delay the clock of each register or clock gate that still misses setup by one buffer on its clock pin
# Sizing and swaps leave the last endpoints of the ECO's setup repair where no move helps (eco-a-6 stopped at -13.6 ps
# with 25 endpoints), while most of those registers launch paths with a hundred ps or more to spare. A BUFx2 in RVT
# beside the register delays its clock by about 25 ps at SS and 14 ps at FF. The step takes a register only where the
# paths that it launches keep ECO_SKEW_LAUNCH ps (45) and the hold slack at its data pin keeps ECO_SKEW_HOLD ps (30), so
# that no functional hold buffer comes back on the path. A port register takes the delay only where its clock then
# arrives at most 30 ps after the mean of the registers at SS, half the spread that the port checks allow. A clock gate
# whose enable misses setup takes the delay as well, where no port path reaches it, since the check on its gated clock
# covers the paths that its registers launch. The hold repairs that follow mend the scan inputs and the registers
# behind a delayed gate.
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![string is double -strict [$path arrival]]} {
    return {}
  }
  return [expr {[$path arrival] * 1e12}]
}

# Find the registers, clock gates and macros that a functional port reaches through logic alone
# The clock, reset and test ports reach every register and are left out. One search of the netlist serves every register, where a timing query from every input for each took about 40 s.
proc port_registers {block} {
  set found {}
  set seen {}
  set frontier {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [regexp {^(l2|fb|mmu|apb)_} [$bterm getName]]} {
      lappend frontier [list $net [$bterm getIoType]]
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item net direction
      if {[dict exists $seen "[$net getName] $direction"]} {
        continue
      }
      dict set seen "[$net getName] $direction" 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$direction eq "INPUT" && ![$iterm isInputSignal]} {
          continue
        }
        if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} {
          continue
        }
        if {[$master isSequential] || [$master isBlock]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
            continue
          }
          if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction eq "OUTPUT" && [$other isInputSignal])} {
            lappend next [list $other_net $direction]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc eco_skew {block} {
  set launch_floor [expr {[info exists ::env(ECO_SKEW_LAUNCH)] ? $::env(ECO_SKEW_LAUNCH) : 45}]
  set hold_floor [expr {[info exists ::env(ECO_SKEW_HOLD)] ? $::env(ECO_SKEW_HOLD) : 30}]
  set cell BUFx2_ASAP7_75t_R
  set delay 25
  set port_window 30

  # Find the mean clock arrival of the registers
  sta::worst_slack_cmd max
  set arrivals {}
  foreach clock_pin [get_pins -quiet [all_registers -clock clk -clock_pins]] {
    if {[regexp {^fakeram} [get_property [get_cells -of_objects $clock_pin] ref_name]]} {
      continue
    }
    set arrival [clock_arrival $clock_pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "eco_skew: mean clock arrival %.1f ps at %d registers" $mean [llength $arrivals]]

  set port_registers [port_registers $block]
  puts "eco_skew: [dict size $port_registers] registers, clock gates and macros on port paths"

  # Collect the failing endpoints first, since a later query invalidates the path ends
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    lappend failing [get_full_name [$path_end pin]]
  }

  # Choose the registers on one timing update, then insert every buffer
  # A delay at a clock gate moves every register behind it, and timing again after each such insertion took eco-a-9's
  # first attempt 20 s to a minute a gate on 14 threads. A register chosen here launches with at least 45 ps to spare,
  # so a neighbour's delay in the same batch leaves it at least 20 ps.
  set chosen {}
  set refused 0
  foreach name $failing {
    set pin [get_pins $name]
    set inst [$pin instance]
    set clock_pin {}
    set outputs {}
    foreach inst_pin [get_pins -of_objects $inst] {
      if {[get_property $inst_pin is_clock]} {
        set clock_pin $inst_pin
      } elseif {[get_property $inst_pin direction] eq "output"} {
        lappend outputs $inst_pin
      }
    }
    # Leave the SRAMs alone: eco-a-9 gave data bank 7's SRAM a BUFx2, and the latest SRAM clock arrival rose by 98 ps
    if {$clock_pin eq "" || [llength $outputs] == 0 || [dict exists $chosen [get_full_name $clock_pin]] \
        || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      incr refused
      continue
    }

    # Check the room on both sides of the register or clock gate
    set setup [get_property $pin slack_max]
    set launch 1e9
    foreach output $outputs {
      set launch [expr {min($launch, [get_property $output slack_max])}]
    }
    set hold [get_property $pin slack_min]
    set port_paths [dict exists $port_registers [[sta::sta_to_db_inst $inst] getName]]
    set gate [regexp {^ICG} [get_property $inst ref_name]]
    set arrival [clock_arrival $clock_pin]
    set late_port [expr {$port_paths > 0 && ($gate || $arrival eq "" || $arrival + $delay > $mean + $port_window)}]
    if {$launch < $launch_floor || $hold < $hold_floor || $late_port} {
      puts [format "eco_skew: %s left, setup %.1f ps, launch %.1f ps, hold %.1f ps, port register %d, clock at %s ps" \
        $name $setup $launch $hold $port_paths [expr {$arrival eq "" ? "none" : [format %.1f $arrival]}]]
      incr refused
      continue
    }
    puts [format "eco_skew: %s takes a clock delay, setup %.1f ps, launch %.1f ps, hold %.1f ps" $name $setup $launch $hold]
    dict set chosen [get_full_name $clock_pin] [[sta::sta_to_db_inst $inst] getLocation]
  }

  # Insert the buffers at their registers and gates
  set units [$block getDbUnitsPerMicron]
  set skewed 0
  foreach {clock_pin location} $chosen {
    insert_buffer -buffer_cell $cell -load_pins [list $clock_pin] \
      -location [list [expr {double([lindex $location 0]) / $units}] [expr {double([lindex $location 1]) / $units}]] \
      -buffer_name eco_skew_$skewed -net_name eco_skew_net_$skewed
    incr skewed
  }
  puts [format "eco_skew: setup %.1f ps after the delays" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  return "eco_skew: [llength $failing] failing endpoints, $skewed registers and clock gates given a clock delay, $refused left"
}
