# Fillet-CTA timing ECO: the slack after the ECO's route, on extracted parasitics
#
# The first round's names are the defaults. The second round names its own files in ECO_ROUTED, ECO_CHOSEN,
# ECO_SPEF_OUT, ECO_SUMMARY, ECO_REPORT, ECO_DRC, ECO_BASE and ECO_BASE_DRC. ECO_ROUTED is the ECO's routed database,
# ECO_CHOSEN the database that the finish takes, and ECO_BASE and ECO_BASE_DRC the database that the round started
# from and that database's router report.

proc eco_file {name default} {
  return $::env(BUILD)/[expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

source flow/libraries.tcl
read_db [eco_file ECO_ROUTED 5_3_eco_routed.odb]
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/eco_slack.tcl

# Time the routed wires as extracted, with the same parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [eco_file ECO_SPEF_OUT 5_3_eco_routed.spef]
write_spef $spef
foreach corner $::corners {
  read_spef -corner $corner $spef
}

# The report holds the repair's lines (5_3_eco_repair.txt) and the slack after the route
set in [open [eco_file ECO_SUMMARY 5_3_eco_repair.txt]]
set summary [split [string trim [read $in]] \n]
close $in
lappend summary [eco_slack after]

# Keep the routed database where the ECO made the block worse
# The ECO is taken with no more router violations than the route left and a smaller shortfall, the sum of the misses
# of functional setup, functional hold and shift hold. A figure that got worse is listed either way. eco-a-5 took
# setup from -210.6 to -77.2 ps and functional hold from -37.2 to -56.3 ps, and a rule that refused any figure that got
# worse kept the route. The second round on eco-a-9 took hold from -41.3 to +4.5 ps and setup from -93.5 to -95.0 ps,
# and a rule on the worst of the three figures kept the first round's database.
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set in [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
  return $count
}
proc slack_figures {line} {
  if {![regexp {func setup (-?[0-9.]+) ps, func hold (-?[0-9.]+) ps, shift hold (-?[0-9.]+) ps} $line -> setup hold shift]} {
    error "eco_report: no slack figures in '$line'"
  }
  return [list $setup $hold $shift]
}
set before [slack_figures [lsearch -inline $summary "eco: before:*"]]
set after [slack_figures [lindex $summary end]]
set route_count [route_violations [eco_file ECO_BASE_DRC 5_2_route_drc.rpt]]
set eco_count [route_violations [eco_file ECO_DRC 5_3_eco_drc.rpt]]
set worse {}
foreach name {{func setup} {func hold} {shift hold}} old $before new $after {
  if {$new < $old && $new < 0} {
    lappend worse "$name $old to $new ps"
  }
}
proc shortfall {figures} {
  set sum 0.0
  foreach figure $figures {
    set sum [expr {$sum + max(0.0, -$figure)}]
  }
  return [format %.1f $sum]
}
set short_before [shortfall $before]
set short_after [shortfall $after]
if {$eco_count > $route_count || $short_after > $short_before} {
  lappend summary "eco: not taken, router violations $route_count to $eco_count, shortfall $short_before to $short_after ps[expr {[llength $worse] ? ", [join $worse {, }]" : ""}]; the final database comes from the round's start"
  file copy -force [eco_file ECO_BASE 5_2_route.odb] [eco_file ECO_CHOSEN 5_3_eco.odb]
} else {
  lappend summary "eco: taken, router violations $route_count to $eco_count, shortfall $short_before to $short_after ps[expr {[llength $worse] ? "; worse: [join $worse {, }]" : ""}]"
  file copy -force [eco_file ECO_ROUTED 5_3_eco_routed.odb] [eco_file ECO_CHOSEN 5_3_eco.odb]
}
set out [open [eco_file ECO_REPORT 5_3_eco_report.txt] w]
puts $out [join $summary \n]
close $out
puts [join $summary \n]
