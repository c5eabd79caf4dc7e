# Bad floorplan for the floorplan check

set block [ord::get_db_block]

# Turn the first index macro so that its pins face away from its pair
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
    break
  }
}

# Move an L2 pin to the west edge
place_pin -pin_name l2_req_valid -layer M4 -location {0.12 30.012} -pin_size {0.240 0.024} -force_to_die_boundary

# Break a scan chain in the middle
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
