#!/bin/bash
# Fillet-CTA tool setup
set -eu

# Install the Debian packages that the build uses beyond the machine's EDA tools
packages=()
command -v jq >/dev/null || packages+=(jq)
command -v rumur >/dev/null || packages+=(rumur)
# The route entry condition's case runs in tclsh (tests/cases/route_gate_bad.sh)
command -v tclsh >/dev/null || packages+=(tcl)
# The detailed router runs on jemalloc (flow/flow.mk, ROUTER_MALLOC)
test -f /usr/lib/x86_64-linux-gnu/libjemalloc.so.2 || packages+=(libjemalloc2)
if [ ${#packages[@]} -gt 0 ]; then
  echo "setup: installing ${packages[*]}"
  export DEBIAN_FRONTEND=noninteractive
  apt-get update -q
  apt-get install -y -q "${packages[@]}"
fi

# Check the tools that the flow and sign-off need
for tool in signoff openroad yosys verilator iverilog klayout rumur jq tclsh flock; do
  command -v "$tool" >/dev/null || { echo "setup: missing tool $tool"; exit 1; }
done
test -f /usr/lib/x86_64-linux-gnu/libjemalloc.so.2 || { echo "setup: missing jemalloc"; exit 1; }
test -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" || { echo "setup: missing the ASAP7 platform"; exit 1; }
echo "setup: tools present"
