# Fillet-CTA timing ECO: useful skew at the capture registers

# Delay the clock of each register that still misses setup by one buffer on its clock pin
# Sizing and swaps leave the last endpoints of the ECO's setup repair where no move helps (eco-a-6 stopped at -13.6 ps
# with 25 endpoints), while most of those registers launch paths with a hundred ps or more to spare. A BUFx2 in RVT
# beside the register delays its clock by about 25 ps at SS and 14 ps at FF. The step takes a register only where the
# paths that it launches keep ECO_SKEW_LAUNCH ps (45) and the hold slack at its data pin keeps ECO_SKEW_HOLD ps (30), so
# that no functional hold buffer comes back on the path, and never a port register, whose clock arrival the port
# budgets fix. The scan inputs' hold is repaired by the shift-mode hold repair that follows.
proc eco_skew {block} {
  set launch_floor [expr {[info exists ::env(ECO_SKEW_LAUNCH)] ? $::env(ECO_SKEW_LAUNCH) : 45}]
  set hold_floor [expr {[info exists ::env(ECO_SKEW_HOLD)] ? $::env(ECO_SKEW_HOLD) : 30}]
  set cell BUFx2_ASAP7_75t_R

  # Collect the failing endpoints first, since a later query invalidates the path ends
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    lappend failing [get_full_name [$path_end pin]]
  }

  set skewed 0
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
    if {$clock_pin eq "" || [llength $outputs] == 0} {
      incr refused
      continue
    }

    # Check the room on both sides of the register
    set setup [get_property $pin slack_max]
    if {$setup >= 0} {
      continue
    }
    set launch 1e9
    foreach output $outputs {
      set launch [expr {min($launch, [get_property $output slack_max])}]
    }
    set hold [get_property $pin slack_min]
    set port_paths [expr {[llength [find_timing_paths -from $outputs -to [all_outputs] -unconstrained -group_path_count 1]] \
      + [llength [find_timing_paths -from [all_inputs] -to $pin -unconstrained -group_path_count 1]]}]
    if {$launch < $launch_floor || $hold < $hold_floor || $port_paths > 0} {
      puts [format "eco_skew: %s left, setup %.1f ps, launch %.1f ps, hold %.1f ps, %d port paths" \
        $name $setup $launch $hold $port_paths]
      incr refused
      continue
    }

    # Insert the buffer at the register
    set location [[sta::sta_to_db_inst $inst] getLocation]
    set units [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $clock_pin]] \
      -location [list [expr {double([lindex $location 0]) / $units}] [expr {double([lindex $location 1]) / $units}]] \
      -buffer_name eco_skew_$skewed -net_name eco_skew_net_$skewed
    puts [format "eco_skew: %s setup %.1f to %.1f ps, launch %.1f to %.1f ps, hold %.1f to %.1f ps" $name \
      $setup [get_property $pin slack_max] $launch [get_property [lindex $outputs 0] slack_max] \
      $hold [get_property $pin slack_min]]
    incr skewed
  }
  return "eco_skew: [llength $failing] failing endpoints, $skewed registers given a clock delay, $refused left"
}
