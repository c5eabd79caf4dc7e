# SRAM placement

# Find the SRAMs by master, in name order within each memory
proc find_srams {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "macros: no instance of $master_name"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [find_srams fakeram_256x64] free0 free1 free2 free3
lassign [find_srams fakeram7_256x34] index0 index1 index2 index3
lassign [find_srams fakeram7_256x32] tag0 tag1 tag2 tag3
set banks [find_srams fakeram_256x128]

# Lay out the band from west to east
# Each column is one macro or a stacked pair. MY puts the M4 pins on the east edge, R0 on the west, so each
# pair of columns faces a shared channel and back-to-back columns keep only a power gap between them.
# A channel keeps rows of at least 14 um between the 2.16 um halos, so every row there gets taps.
set channel 20.0
set index_channel 24.0
set power_gap 1.08
set plan [list \
  {bay 3} \
  [list MY $free0 $free1] [list gap $channel] [list R0 $free2 $free3] [list gap $power_gap] \
  [list MY $index0 $index1] [list gap $index_channel] [list R0 $index2 $index3] \
  {bay 7} \
  [list MY $tag0 $tag1] [list gap $channel] [list R0 $tag2 $tag3] [list gap $power_gap]]
foreach {left right} $banks {
  lappend plan [list MY $left] [list gap $channel] [list R0 $right] [list gap $power_gap]
}
set plan [lrange $plan 0 end-1]

# Share the width left over between the west bay and the central bay
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set used 0.0
set weights 0.0
foreach column $plan {
  switch [lindex $column 0] {
    bay { set weights [expr {$weights + [lindex $column 1]}] }
    gap { set used [expr {$used + [lindex $column 1]}] }
    default { set used [expr {$used + [[[lindex $column 1] getMaster] getWidth] / double($dbu)}] }
  }
}
set spare [expr {$core_width - $used}]
if {$spare < 40.0} {
  error "macros: the core is [format %.1f $core_width] um wide and the band needs [format %.1f [expr {$used + 40}]] um"
}

# Center the 84 um band, snapped to 2.16 um so that the SRAMs sit on rows and their M4 pins on tracks
set band_bottom [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu - 42.0}]
set band_bottom [expr {round($band_bottom / 2.16) * 2.16}]

# Place each column on the 0.108 um grid of sites and M1 tracks, rounding down so that the last bank stays inside the core
# The upper macro of a stacked pair is mirrored top to bottom and sits 0.12 um higher than abutment, which puts it
# on a row and its M4 pins on tracks, because 42 um is not a whole number of 0.27 um rows.
set flipped {R0 MX MY R180}
set x [expr {[$core xMin] / double($dbu)}]
foreach column $plan {
  lassign $column kind first second
  switch $kind {
    bay { set x [expr {$x + $spare * $first / $weights}] }
    gap { set x [expr {$x + $first}] }
    default {
      set x [expr {floor($x / 0.108 + 1e-6) * 0.108}]
      set y $band_bottom
      set orient $kind
      foreach inst [lrange $column 1 end] {
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + 0.12}]
        set orient [dict get $flipped $kind]
      }
      set x [expr {$x + [[$first getMaster] getWidth] / double($dbu)}]
    }
  }
}

# Keep the global placer's cells out of the north mouth of the line-tag channel
# Both revisions' detailed routers left their violations in the north strip over line-tag SRAM 1 and the channel's
# mouth (route-a-6: 16 of 17 at x 265 to 269 um; route-b-4: 1,179 of 1,181 at x 269.5 to 279.7 um, y 110 to 125 um),
# where the north strip's buses to the data banks cross the tag channel's own wires leaving north, and the placer had
# filled the strip there to 40 to 50%. A soft blockage from 6.48 um west of the line-tag columns to the channel's east
# side, over the whole strip, frees M1 to M3 there; repair and legalization may still put buffers in it.
set mouth_box [$tag1 getBBox]
set mouth [list [expr {[$mouth_box xMin] / double($dbu) - 6.48}] [expr {[$mouth_box yMax] / double($dbu)}] \
  [expr {[[$tag3 getBBox] xMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set blockage [odb::dbBlockage_create $block {*}[lmap value $mouth {expr {round($value * $dbu)}}]]
$blockage setSoft
puts [format "macros: soft placement blockage x %.2f to %.2f  y %.2f to %.2f" {*}[list [lindex $mouth 0] [lindex $mouth 2] [lindex $mouth 1] [lindex $mouth 3]]]

# Report the band
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macros: %-40s %-16s %-3s x %7.2f to %7.2f  y %6.2f to %6.2f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
