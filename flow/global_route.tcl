# Fillet-CTA global routing

source flow/libraries.tcl
read_db $::env(BUILD)/4_cts.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Estimate clock wires on M5, as the tree stage built them
# With the platform's clock estimate (51 ohm/um against M5's 19), the balancing below read the cloned tree of grt-a-17
# as 150.6 ps wide at the tree stage's 481 ps mean and left it 213.1 ps wide after its delays and moves.
set_wire_rc -clock -layer M5
source flow/clock_balance.tcl

# Buffer every port, and the scan enable and test mode nets behind theirs
# The placement's repair leaves the test controls alone, because the functional case analysis holds them constant. The
# scan enable reaches every one of 17,000 flip-flops and is timed in shift mode.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
read_sdc constraints/func.sdc

# Take the tree's non-default rules off the clock nets
# The tree builder gives its nets double spacing. With overflow left after its rip-up passes, FastRoute drops that rule
# from one clock net at a time and runs all its passes again for each (grt-a-2 and grt-b-2 spent over two hours so),
# so the clock nets route with the default spacing from the start; sign-off judges no crosstalk.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "global_route: took the non-default rule off $ndr_nets nets"

# Repair setup, then hold in both modes at both corners, on placement parasitics before routing
# The repair used to follow the global route on its parasitics, but each buffer that it added there sent FastRoute
# through its congestion passes over the whole grid again: on cts-a-4's database the first repair_design after
# routing had not finished after 30 minutes. The hold buffers that the clock balancing took out go back here, so
# that the route carries them. The kit's hold buffers serve hold as in the tree stage.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 40 -skip_last_gasp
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

# Route globally with a 25% reserve on M2 and M3, where the router needs room for pin access, and 10% above
# With 25% on every layer, a ten-iteration global route of place-a-9 kept 152 overflow, 117 of it on M4 and M6 at the
# data banks' SRAM pin edges and over the central bay; M4 to M7 carry no cell pins. Pin access is left to the
# detailed router. The stage keeps going past overflow so that its report and map are written, with five rip-up
# iterations: on the tree-stage databases of cts-a-4 and cts-b-4, twenty took 50 minutes and kept 937 and 3,122
# overflow, mostly at the waiting pool above the band and the fill entries below it.
# With 15% above M3, grt-a-5 kept 1,226 overflow, 1,036 of it on M4 and M6 over and between the data banks, where the
# banks' long-way buses cross; the same route with 5% kept 256 (runs/congestion_a_1.rst).
set congestion_report $::env(BUILD)/5_1_congestion.rpt
file delete -force $congestion_report
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $congestion_report -verbose

# Repair again on the global routes' parasitics, then route the changed nets
# The routes give each net its length and layers, where the placement estimate has only a Steiner length at the
# platform's mean wire RC: on route-b-4 the extracted wire capacitance ran at a median 1.35 times that estimate and
# over 1.86 times on one net in ten (runs/signoff_b_4.rst), so the repairs before routing left x1 and x2 cells on 75
# to 170 um nets that sign-off found over the slew limit. The margin of 10% covers the detailed route's detours. The
# report of the incremental route replaces the first one, so the count below is the route that is saved.
# The layers' capacitance is scaled by GRT_CAP_SCALE (1.2) for this repair and the stage's report: on route-a-8 the
# extracted capacitance of nets over 10 fF ran at a median 1.18 to 1.26 times the global-route estimate, with the
# resistance within 3% of it (runs/grt_a_15.rst, correlation), and the slack fell from -68.9 ps at global route to
# -146.7 ps after extraction.
set cap_scale [expr {[info exists ::env(GRT_CAP_SCALE)] ? $::env(GRT_CAP_SCALE) : 1.2}]
set in [open $platform/setRC.tcl]
set scaled 0
foreach line [split [read $in] \n] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)$} $line -> layer res cap]} {
    set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap_scale * $cap}]
    incr scaled
  }
}
close $in
if {$scaled != 6} {
  error "global_route: found $scaled of the six signal layers M2 to M7 in $platform/setRC.tcl"
}
puts "global_route: layer capacitance scaled by $cap_scale for the repair on global-route parasitics"
estimate_parasitics -global_routing

# Print the worst slack after each step, to show where the saved route's slack is lost
proc step_slack {step} {
  puts [format "global_route: after %s: setup %.1f ps, hold %.1f ps" $step \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
step_slack "the global route"
repair_design -slew_margin 10 -cap_margin 10
step_slack "repair_design"
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 40 -skip_last_gasp
step_slack "setup repair"
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -allow_setup_violations
step_slack "functional hold repair"
read_sdc constraints/shift.sdc
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10 -allow_setup_violations
step_slack "shift hold repair (shift mode)"
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {rst_n presetn}]
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
estimate_parasitics -global_routing
step_slack "shift hold repair"
file delete -force $congestion_report
global_route -start_incremental -allow_congestion -congestion_iterations 5
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 5 -congestion_report_file $congestion_report
estimate_parasitics -global_routing
step_slack "the incremental route"

# Repair setup again by threshold-voltage swaps alone, on the routes as saved
# The repairs above judge each changed net by its own estimate, and the legalization and incremental route after them
# cost grt-a-19 111 ps of setup (-137.6 ps after the setup repair, -249.0 ps after the incremental route). The swaps
# took that route to -135.5 ps (TNS -22.0 to -6.7 ns). A swap keeps the cell's outline and pins, so it needs no
# legalization and leaves every route valid.
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 100 -sequence vt_swap -skip_last_gasp
step_slack "threshold-voltage swaps"

# Count the congested gcells that the route left, for the detailed-routing stage to check
# The router writes the report only when congestion remains (a stock run without overflow left none), and the old
# report was deleted before the route, so a missing report means no overflow.
set congested 0
set overflow 0
if {[file exists $congestion_report]} {
  set in [open $congestion_report]
  foreach line [split [read $in] \n] {
    if {[regexp {^violation type} $line]} {
      incr congested
    } elseif {[regexp {overflow:([0-9]+)} $line -> amount]} {
      incr overflow $amount
    }
  }
  close $in
  if {$congested == 0} {
    error "global_route: $congestion_report has no violation lines"
  }
}
set out [open $::env(BUILD)/5_1_overflow.txt w]
puts $out "$congested $overflow"
close $out
puts "global_route: $congested congested gcells, $overflow overflow"

# Check antennas on the global routes
# The kit's cell library has no antenna diode (repair_antennas stops with GRT-0246 and drops the routes from memory),
# so violations are left to the detailed router's layer changes and to sign-off's antenna check.
check_placement -verbose
check_antennas -report_file $::env(BUILD)/5_1_antennas.txt

write_db $::env(BUILD)/5_1_grt.odb

# Report timing on global-route parasitics
estimate_parasitics -global_routing
set report $::env(BUILD)/5_1_grt_report.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
utl::redirectStringBegin
report_design_area
set area_line [string trim [utl::redirectStringEnd]]
set out [open $report a]
puts $out $area_line
close $out
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} >> $report
set clock_report_file $::env(BUILD)/5_1_grt_clock.txt
source flow/clock_report.tcl
