#!/bin/bash
# Lockstep simulation of the RTL and a netlist
set -u
cd "$(dirname "$0")/.."

# Take the level, and optionally a netlist or database and a test case that edits the database
level=${1:?usage: scripts/lockstep.sh LEVEL [NETLIST.v|DATABASE.odb] [CASE.tcl]}
source_file=${2:-}
case_script=${3:-}
seed=${LOCKSTEP_SEED:-1}
case $level in
  fillet_cta) defines=() ;;
  fillet_cta_quota) defines=(-DCTA_QUOTA) ;;
  *) echo "lockstep: FAIL unknown level $level"; exit 1 ;;
esac
work=build/$level/lockstep${case_script:+_$(basename "$case_script" .tcl)}
rm -rf "$work"
mkdir -p "$work"
source scripts/netlist_setup.sh
start=$SECONDS

# Write the netlist and the cell models
pick_netlist lockstep "$level" "$source_file" "$case_script" "$work" || exit 1
make_models lockstep "$work" || exit 1

# Write SRAM models that hold their output while idle and start cleared
# The bench's models drive X while idle and hold X until written, to catch a design that reads such data. Here both
# sides read the same macros, and the netlist's gates, unlike the RTL's case statements, pass that X on to the ports.
mkdir -p "$work/macros"
for index in "${!MODELS[@]}"; do
  model=${MODELS[$index]}
  case $model in
    tb/models/fakeram*.v) ;;
    *) continue ;;
  esac
  copy=$work/macros/$(basename "$model")
  sed -E -e 's/read data is X while idle/read data is held while idle/' -e "s/rd_out <= \{[0-9]+\{1'bx\}\};/rd_out <= rd_out;/" \
    -e 's/^(\s*reg \[([0-9]+):0\] mem \[0:255\];)/\1\n    integer row;\n    initial begin\n        rd_out = 0;\n        for (row = 0; row < 256; row = row + 1) mem[row] = 0;\n    end/' \
    "$model" > "$copy"
  if grep -q "1'bx" "$copy" || ! grep -q "mem\[row\] = 0" "$copy"; then
    echo "lockstep: FAIL writing the held-output model of $model"
    exit 1
  fi
  MODELS[$index]=$copy
done

# Rename the netlist's top module, which shares its name with the RTL's
renamed=$work/netlist_renamed.v
sed -E 's/^(\s*module\s+)fillet_cta(\s*\()/\1fillet_cta_netlist\2/' "$NETLIST" > "$renamed"
if [ "$(grep -cE '^\s*module\s+fillet_cta_netlist\s*\(' "$renamed")" -ne 1 ]; then
  echo "lockstep: FAIL $NETLIST has no single top module fillet_cta"
  exit 1
fi

# Copy the RTL with each generate block's localparams moved to the top of the block
# Icarus rejects a localparam used above its declaration, which Verilator and Yosys accept.
mkdir -p "$work/rtl"
cp rtl/*.v "$work/rtl/"
python3 - "$work"/rtl/*.v <<'EOF' || { echo "lockstep: FAIL copying the RTL"; exit 1; }
import re
import sys

moved = 0
for path in sys.argv[1:]:
    result = []
    blocks = []
    for line in open(path).read().split("\n"):
        code = line.split("//")[0]
        if re.match(r"\s*localparam\b", code) and blocks and blocks[-1] is not None:
            moved += blocks[-1] != len(result)
            result.insert(blocks[-1], line)
            blocks[-1] += 1
            continue
        result.append(line)
        for token in re.finditer(r"\b(begin\s*:\s*\w+|begin|end)\b", code):
            if token.group(1) == "end":
                if blocks:
                    blocks.pop()
            else:
                blocks.append(len(result) if ":" in token.group(1) else None)
    open(path, "w").write("\n".join(result))
print("lockstep: RTL copied, %d localparams moved to the top of their generate blocks" % moved)
EOF

# Check that no module is defined twice across the RTL, the models, the netlist and the bench
sources=(scripts/lockstep_tb.v "$work"/rtl/*.v "${MODELS[@]}" "$renamed")
clashes=$(grep -hoE '^\s*module\s+[A-Za-z_][A-Za-z0-9_$]*' "${sources[@]}" | awk '{print $2}' | sort | uniq -d)
if [ -n "$clashes" ]; then
  echo "lockstep: FAIL modules defined more than once: $(echo $clashes)"
  exit 1
fi

# Check that the netlist has the RTL's ports and that the bench compares every output but scan_out
port_list() {
  grep -oE '^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s*)?[A-Za-z_][A-Za-z0-9_]*\s*[,;]?' "$1" |
    sed -E 's/[,;]//; s/\s+/ /g; s/^ //; s/ $//; s/\[([0-9]+):([0-9]+)\] ?/[\1:\2] /' | sort
}
rtl_ports=$(port_list rtl/fillet_cta.v)
netlist_ports=$(port_list "$renamed")
if [ -z "$rtl_ports" ] || [ "$rtl_ports" != "$netlist_ports" ]; then
  echo "lockstep: FAIL the ports of the netlist differ from the RTL's:"
  diff <(echo "$rtl_ports") <(echo "$netlist_ports") | head -n 20
  exit 1
fi
outputs=$(echo "$rtl_ports" | awk '$1 == "output" {print $NF}' | grep -vx scan_out | sort)
compared=$(grep -oE 'comparing [a-z_ 0-9]*' scripts/lockstep_tb.v | head -n 1 | tr ' ' '\n' | tail -n +2 | sort)
if [ -z "$outputs" ] || [ "$outputs" != "$compared" ]; then
  echo "lockstep: FAIL outputs of the RTL: $(echo $outputs)"
  echo "lockstep: FAIL compared by the bench: $(echo $compared)"
  exit 1
fi
echo "lockstep: comparing $(echo $outputs | wc -w) outputs, all but scan_out"

# Compile
echo "lockstep: compiling the RTL${defines[*]:+ with ${defines[*]}} and the netlist with Icarus"
timeout 900 iverilog -g2005 "${defines[@]}" -o "$work/lockstep.vvp" -s lockstep_tb "${sources[@]}" \
  > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; echo "lockstep: FAIL compiling"; exit 1; }

# Simulate with line-buffered output, which vvp only gives a pipe through stdbuf
echo "lockstep: simulating with seed $seed"
timeout 2400 stdbuf -oL vvp -n "$work/lockstep.vvp" +seed="$seed" 2>&1 | tee "$work/lockstep.log" | grep --line-buffered "^lockstep_tb"
status=${PIPESTATUS[0]}
echo "lockstep: $((SECONDS - start)) s"

# Judge the run
if [ "$status" -ne 0 ] || ! grep -q "^lockstep_tb: done" "$work/lockstep.log"; then
  echo "lockstep: FAIL the simulation did not finish (status $status)"
  exit 1
fi
target=${source_file:-$NETLIST}${case_script:+ after $case_script}
summary=$(grep -E "^lockstep_tb: [0-9]+ clk and" "$work/lockstep.log" | sed 's/^lockstep_tb: //')
if grep -q "^lockstep_tb: FAIL" "$work/lockstep.log" || ! echo "$summary" | grep -q " 0 mismatches, 0 other failures"; then
  echo "lockstep: FAIL $level on $target: $summary"
  exit 1
fi
echo "lockstep: PASS $level on $target: $summary"
