# Fillet-CTA timing ECO: the slack after the ECO's route, on extracted parasitics
#
# The first round's names are the defaults. The second round names its own files in ECO_ROUTED, ECO_SPEF_OUT,
# ECO_SUMMARY, ECO_REPORT, ECO_DRC, ECO_BASE and ECO_BASE_DRC, the last two being the database that it started from
# and that database's router report.

proc eco_file {name default} {
  return $::env(BUILD)/[expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

source flow/libraries.tcl
read_db [eco_file ECO_ROUTED 5_3_eco.odb]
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
# The ECO is taken with no more router violations than the route left and a worst slack, over setup and hold in both
# modes, no worse than the route's. A figure that got worse is listed either way. eco-a-5 took setup from -210.6 to
# -77.2 ps and functional hold from -37.2 to -56.3 ps, and the earlier rule, which refused any figure that got worse,
# kept the route. The ECO's routed database stays as 5_3_eco_routed.odb whichever is taken.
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
file copy -force [eco_file ECO_ROUTED 5_3_eco.odb] [file rootname [eco_file ECO_ROUTED 5_3_eco.odb]]_routed.odb
set worst_before [tcl::mathfunc::min {*}$before]
set worst_after [tcl::mathfunc::min {*}$after]
if {$eco_count > $route_count || $worst_after < $worst_before} {
  lappend summary "eco: not taken, router violations $route_count to $eco_count, worst slack $worst_before to $worst_after ps[expr {[llength $worse] ? ", [join $worse {, }]" : ""}]; the final database comes from the route"
  file copy -force [eco_file ECO_BASE 5_2_route.odb] [eco_file ECO_ROUTED 5_3_eco.odb]
} else {
  lappend summary "eco: taken, router violations $route_count to $eco_count, worst slack $worst_before to $worst_after ps[expr {[llength $worse] ? "; worse: [join $worse {, }]" : ""}]"
}
set out [open [eco_file ECO_REPORT 5_3_eco_report.txt] w]
puts $out [join $summary \n]
close $out
puts [join $summary \n]
