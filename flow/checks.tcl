# Placement checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Every endpoint constrained, every input delayed, no loop or clockless register
utl::redirectStringBegin
check_setup -verbose
set report [string trim [utl::redirectStringEnd]]
if {$report ne ""} {
  lappend failures "check_setup:\n$report"
}
utl::redirectStringBegin
report_checks -unconstrained -format end -group_path_count 10
set report [utl::redirectStringEnd]
if {[regexp {unconstrained} $report]} {
  lappend failures "unconstrained paths:\n$report"
}

# Macros inside the core, on the site and row grid, and apart
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set row_height 270
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend failures "macro $name is off the site and row grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 20} {
  lappend failures "[llength $macros] macros, not 20"
}

# Every supply pin on its net, and each net's grid connected
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  set status [catch {check_power_grid -net $net} message]
  set report [utl::teeStringEnd]
  if {$status || [regexp {\[(WARNING|ERROR) PSM-[0-9]+\][^\n]*} $report warning]} {
    lappend failures "grid $net: [expr {$status ? $message : $warning}]"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "checks: FAIL $failure"
  }
  error "checks: [llength $failures] failures"
}
puts "checks: constraints, macros and supplies pass"
