#!/bin/sh
# Build the testbench with Verilator and run it as sign-off does.
# Usage: tb/run.sh [-b] [RUN...]   (-b: revision B; a RUN is "test=NAME" or "test=NAME,seed=N")
# RTL_DIR names another RTL folder and BUILD_DIR another build folder, for example a mutated copy.
set -e
cd "$(dirname "$0")/.."
rtl_dir=${RTL_DIR:-rtl}

revision=a
defines=""
if [ "$1" = "-b" ]; then
    revision=b
    defines="-DCTA_QUOTA"
    shift
fi

runs="$*"
if [ -z "$runs" ]; then
    runs="test=workload test=latency test=random,seed=1 test=random,seed=3 test=random,seed=10 test=random,seed=35 test=pool test=resets test=review test=zero test=stream test=rates"
fi

build=${BUILD_DIR:-build/tb}/$revision
mkdir -p "$build"

echo "building revision $revision from $rtl_dir in $build"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps $defines \
    --top-module fillet_cta_tb -Mdir "$build/obj" -o fillet_cta_tb \
    tb/models/*.v "$rtl_dir"/*.v model/cta_ref.sv \
    tb/cta_fb_model.sv tb/cta_l2_driver.sv tb/cta_mmu_driver.sv tb/cta_apb_driver.sv \
    tb/fillet_cta_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

failures=0
total_start=$(date +%s.%N)
for run in $runs; do
    plusargs=$(echo "$run" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' ')

    # Start the resets run from random register and memory contents, as a random gate-level start does
    case "$run" in
        test=resets*) plusargs="$plusargs +verilator+rand+reset+2 +verilator+seed+5" ;;
    esac

    log="$build/$(echo "$run" | tr '=,' '-_').log"
    start=$(date +%s.%N)
    "$build/obj/fillet_cta_tb" $plusargs +period_ns=1.25 > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        printf '%-22s PASS  %5.1f s  %s\n' "$run" "$seconds" "$(grep '^FIGURE' "$log" | grep -v '^FIGURE cycles' | tr '\n' ' ')"
    else
        printf '%-22s FAIL  %5.1f s  %s\n' "$run" "$seconds" "$(grep -m1 'BENCH FAIL\|%Error' "$log")"
        failures=$((failures + 1))
    fi
done
echo "all runs: $(echo "$(date +%s.%N) - $total_start" | bc) s, $failures failed"
[ "$failures" -eq 0 ]
