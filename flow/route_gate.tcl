# Fillet-CTA: the detailed route's entry condition on the global route's overflow
#
# The global-route stage writes its count of congestion (5_1_overflow.txt: congested gcells, then overflow in tracks).
# A detailed route starts when the count has no overflow, or when the overflow is scattered single tracks: each
# congested gcell one track over its capacity, and at most the given number of such gcells. The global route keeps
# 25% of M2 and M3 and 10% of M4 to M7 out of each gcell's capacity (flow/global_route.tcl), so a gcell one track over
# it still has free tracks for the detailed router. Any other overflow stops the route unless a reason is given.

# Return the line that admits the route, or stop with the line that refuses it
proc route_gate {count_file single_limit reason} {
  if {![file exists $count_file]} {
    error "route_gate: no overflow count $count_file"
  }
  set in [open $count_file]
  set fields [string trim [read $in]]
  close $in
  if {![regexp {^([0-9]+) ([0-9]+)$} $fields -> congested overflow]} {
    error "route_gate: cannot read the overflow count '$fields' in $count_file"
  }
  if {![string is integer -strict $single_limit] || $single_limit < 0} {
    error "route_gate: the limit on single-track gcells '$single_limit' is not a count"
  }
  if {$overflow == 0 && $congested == 0} {
    return "route_gate: the global route left no overflow"
  }
  if {$overflow < $congested || ($overflow > 0) != ($congested > 0)} {
    error "route_gate: $overflow overflow in $congested gcells does not add up"
  }
  if {$overflow == $congested && $congested <= $single_limit} {
    return "route_gate: the global route left $overflow overflow, one track in each of $congested gcells (at most $single_limit)"
  }
  if {$reason ne ""} {
    return "route_gate: routing with $overflow global-route overflow in $congested gcells: $reason"
  }
  error "route_gate: global routing left $overflow overflow in $congested gcells, more than one track in a gcell or over $single_limit gcells; set ROUTE_WITH_OVERFLOW to a reason to route anyway"
}
