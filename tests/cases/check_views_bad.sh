#!/bin/bash
# View check on a moved pin
set -u
cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Run the check and require its exit status and one line of its output
expect() {
  local want=$1 pattern=$2
  shift 2
  echo "check_views_bad: run scripts/check_views.py ${*/#$work\//}"
  "$python" scripts/check_views.py "$@" > "$work/out.txt" 2>&1
  local status=$?
  sed 's/^/  /' "$work/out.txt"
  if { [ "$want" = pass ] && [ $status -ne 0 ]; } || { [ "$want" = fail ] && [ $status -eq 0 ]; }; then
    echo "check_views_bad: FAIL expected $want, exit status $status"
    failed=1
  elif ! grep -q -- "$pattern" "$work/out.txt"; then
    echo "check_views_bad: FAIL expected a line with '$pattern'"
    failed=1
  else
    echo "check_views_bad: $want as expected"
  fi
}

# Draw the base abstract's pin labels into a small GDS
"$python" - "$work/base.gds" <<'EOF' || { echo "check_views_bad: FAIL cannot write the GDS"; exit 1; }
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fillet_cta")
top.shapes(layout.layer(100, 0)).insert(db.DBox(0, 0, 20, 6))
for name, layer, x, y in [("clk", 40, 0.12, 2.988), ("fb_rd_req_valid", 50, 10.008, 0.12),
                          ("l2_req_valid", 50, 5.016, 5.88), ("VDD", 90, 2.8, 3.0), ("VSS", 90, 6.8, 3.0)]:
    top.shapes(layout.layer(layer, 2)).insert(db.DText(name, db.DTrans(x, y)))
layout.write(sys.argv[1])
print("check_views_bad: wrote a GDS with 5 labels")
EOF

# Derive revision B's abstract from the base, and the moved pin under revision A's name
sed 's/fillet_cta/fillet_cta_quota/' tests/cases/views_base.lef > "$work/quota.lef"
sed 's/fillet_cta_quota/fillet_cta/' tests/cases/views_pin_moved.lef > "$work/moved.lef"

# Pass the base views
expect pass "pass: the views" tests/cases/views_base.lef "$work/base.gds" tests/cases/views_base.v "$work/quota.lef"

# Fail revision B's abstract with l2_req_valid moved 0.5 um east
expect fail "FAIL pin l2_req_valid lies at" tests/cases/views_base.lef "$work/base.gds" tests/cases/views_base.v tests/cases/views_pin_moved.lef

# Fail the moved pin against the GDS label
expect fail "FAIL GDS label l2_req_valid" "$work/moved.lef" "$work/base.gds" tests/cases/views_base.v

# Fail a check that cannot read its GDS
expect fail "FAIL cannot run" tests/cases/views_base.lef "$work/missing.gds" tests/cases/views_base.v

if [ $failed -ne 0 ]; then
  echo "check_views_bad: FAIL"
  exit 1
fi
echo "check_views_bad: pass, the check fails on the moved pin and on a missing file"
