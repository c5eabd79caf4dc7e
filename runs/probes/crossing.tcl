# The signal nets whose M6 guides cross the line x = XCUT um inside the macro band, by the named cells that they reach
# A net is named by the registers and macros on it, or, where it has none, by those up to three cells back from its driver.
# Run from the project's root: DB=build/fillet_cta/5_1_grt.odb XCUT=351 openroad -exit runs/probes/crossing.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set cut [expr {int($::env(XCUT) * 1000)}]
set band_low 23.76
set band_high 107.88

# A register's or macro's name without bit indices, or nothing for an unnamed cell
proc named {inst} {
  set name [regsub -all {\\} [$inst getName] ""]
  if {[regexp {^(_|hold|wire|net|clkbuf|rebuffer|split|max_|load_slew|place|input|output|TAP|FILL|DECAP)} $name]} {
    return ""
  }
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub {\$.*} $name {} name
  return $name
}

# The named cells on a net, or up to depth cells back from its driver
proc sources {net depth} {
  set names {}
  foreach iterm [$net getITerms] {
    set name [named [$iterm getInst]]
    if {$name ne ""} {
      lappend names $name
    }
  }
  if {[llength $names] || $depth == 0} {
    return [lsort -unique $names]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set names [concat $names [sources [$input getNet] [expr {$depth - 1}]]]
        if {[llength $names]} {
          return [lsort -unique $names]
        }
      }
    }
  }
  return {}
}

array set count {}
set total 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set crosses 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    if {[$box xMin] < $cut && [$box xMax] > $cut && [[$guide getLayer] getName] eq "M6" && $y > $band_low && $y < $band_high} {
      set crosses 1
    }
  }
  if {!$crosses} {
    continue
  }
  incr total
  set key [join [sources $net 3] " + "]
  if {$key eq ""} {
    set key unnamed
  }
  set count($key) [expr {[info exists count($key)] ? $count($key) + 1 : 1}]
}
puts "crossing: $total signal nets on M6 across x = $::env(XCUT) um in the band"
set rows {}
foreach key [array names count] {
  lappend rows [list $key $count($key)]
}
foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 40] {
  puts "crossing: [lindex $row 1] [lindex $row 0]"
}
