#!/bin/bash
# The detailed route's entry condition (flow/route_gate.tcl) on good and bad overflow counts
set -u
cd "$(dirname "$0")/../.."
failed=0

# Run the condition on one count with a limit of 40 single-track gcells and a reason, and require its outcome
expect() {
  local want=$1 count=$2 reason=$3 pattern=$4
  local out status
  out=$(tclsh <<TCL 2>&1
source flow/route_gate.tcl
if {[catch {puts [route_gate $count 40 {$reason}]} message]} {
  puts \$message
  exit 1
}
TCL
)
  status=$?
  echo "route_gate_bad: $count, reason '$reason': $out"
  if { [ "$want" = pass ] && [ $status -ne 0 ]; } || { [ "$want" = fail ] && [ $status -eq 0 ]; }; then
    echo "route_gate_bad: FAIL expected $want, exit status $status"
    failed=1
  elif ! grep -q -- "$pattern" <<< "$out"; then
    echo "route_gate_bad: FAIL expected a line with '$pattern'"
    failed=1
  else
    echo "route_gate_bad: $want as expected"
  fi
}

expect pass tests/cases/overflow_none.txt "" "left no overflow"
expect pass tests/cases/overflow_single_tracks.txt "" "one track in each of 31 gcells"
expect fail tests/cases/overflow_double_track.txt "" "45 overflow in 30 gcells"
expect fail tests/cases/overflow_many_gcells.txt "" "41 overflow in 41 gcells"
expect fail tests/cases/overflow_unreadable.txt "" "cannot read the overflow count"
expect fail tests/cases/overflow_missing.txt "" "no overflow count"
expect pass tests/cases/overflow_double_track.txt "a probe of the router" "routing with 45 global-route overflow"
exit $failed
