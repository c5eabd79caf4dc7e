#!/bin/bash
# Fillet-CTA continuous integration
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Run one step into its own log and record its result
step() {
  local name=$1
  shift
  echo "ci: start $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo pass > "build/ci/$name.result"
  else
    echo fail > "build/ci/$name.result"
  fi
  echo "ci: end $name ($(cat "build/ci/$name.result"))"
}

# Judge a signoff run by its verdict line
verdict() {
  signoff run "$@"
  local status=$?
  return $status
}

# Run the flow of revision A through placement and hold it to the floorplan targets
flow_a() {
  make LEVEL=fillet_cta NUM_CORES=8 place &&
    scripts/check_floorplan.sh build/fillet_cta/3_place.odb &&
    verdict signoff/fillet_cta.toml -j 4 --early build/fillet_cta/3_place.odb --out build/ci/early_a
}

# Synthesize revision B, check its constraints on the netlist, and simulate the netlist in lockstep with the RTL
flow_b() {
  make LEVEL=fillet_cta_quota NUM_CORES=2 synth &&
    verdict signoff/fillet_cta_quota.toml -j 2 --early build/fillet_cta_quota/1_synth.v --out build/ci/early_b &&
    scripts/lockstep.sh fillet_cta_quota build/fillet_cta_quota/1_synth.v
}

rm -f build/ci/*.result
only=lock,design,bench,coverage,mutants
step function_a verdict signoff/fillet_cta.toml -j 3 --only $only --out build/ci/function_a &
step function_b verdict signoff/fillet_cta_quota.toml -j 2 --only $only --out build/ci/function_b &
step flow_a flow_a &
step flow_b flow_b &
step views_case tests/cases/check_views_bad.sh &
step route_gate_case tests/cases/route_gate_bad.sh &
wait

# Show each step's verdict and count the results
passed=0
failed=0
for name in function_a function_b flow_a flow_b views_case route_gate_case; do
  echo "ci: ---- $name"
  tail -n 25 "build/ci/$name.log"
  if [ "$(cat "build/ci/$name.result" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "ci: FAIL $name"
  fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
