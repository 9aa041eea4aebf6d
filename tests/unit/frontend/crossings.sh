#!/usr/bin/env bash
# Clock crossing checks

set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit_front}"
rtl="${RTL_DIR:-$root/rtl}"
mkdir -p "$build"
passed=0
failed=0

# Build the bench
echo "crossings: building with verilator"
verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_crossings --Mdir "$build/obj_crossings" \
    "$rtl/prx_pkg.sv" "$rtl/prx_mult.sv" "$rtl/prx_sync.sv" "$rtl/prx_clock_gate.sv" "$here/sg13g2_slgcp_1.sv" \
    "$rtl/prx_afe_capture.sv" "$rtl/prx_async_fifo.sv" "$rtl/prx_correlator_tree.sv" "$rtl/prx_correlator.sv" \
    "$here/tb_crossings.sv" > "$build/build_crossings.log" 2>&1 \
    || { echo "FAIL build of tb_crossings, see $build/build_crossings.log"; exit 2; }

# Run each check and take the bench's last verdict line
for test in sync sample_fifo handshake; do
    log="$build/crossings_$test.log"
    timeout 120 "$build/obj_crossings/Vtb_crossings" +test=$test > "$log" 2>&1
    last=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)
    if [[ $last == PASS* ]]; then
        echo "ok   $test: $last"
        passed=$((passed + 1))
    else
        grep -m 5 '^FAIL: \[' "$log"
        echo "FAIL $test: ${last:-no verdict, see $log}"
        failed=$((failed + 1))
    fi
done

echo "crossings: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
