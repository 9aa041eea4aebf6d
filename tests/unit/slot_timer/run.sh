#!/usr/bin/env bash
# Slot timer unit test

set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit_est}/slot_timer"
mkdir -p "$build"
passed=0
failed=0
rtl=("$root/rtl/prx_sync.sv" "$root/rtl/prx_mult.sv" "$root/rtl/prx_slot_timer.sv")

# Count one check and say how it went
result() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "run: $2 passed"
    else
        failed=$((failed + 1))
        echo "run: $2 FAILED"
    fi
}

finish() {
    echo "slot_timer: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

# Regenerate the vectors from the model and compare them with the committed ones
echo "run: generating vectors"
python3 "$here/make_vectors.py" --out "$build"
status=$?
for name in slot_timer_basic.stim slot_timer_basic.exp; do
    if ! cmp -s "$build/$name" "$root/tests/cases/$name"; then
        echo "run: tests/cases/$name differs from the model's output"
        status=1
    fi
done
result $status "vectors"

# Lint the unit on its own
echo "run: linting prx_slot_timer"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module prx_slot_timer "${rtl[@]}" > "$build/lint.log" 2>&1
status=$?
[ $status -eq 0 ] || cat "$build/lint.log"
result $status "lint"

# Build the testbench
echo "run: building with verilator"
if ! verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal --timescale 1ns/1ps \
    --top-module tb_slot_timer --Mdir "$build/obj" "${rtl[@]}" "$here/tb_slot_timer.sv" \
    > "$build/verilator.log" 2>&1; then
    cat "$build/verilator.log"
    result 1 "build"
    finish
fi

# Run and require the pass line
echo "run: simulating"
timeout 600 "$build/obj/Vtb_slot_timer" +stim="$root/tests/cases/slot_timer_basic.stim" \
    +exp="$root/tests/cases/slot_timer_basic.exp" > "$build/sim.log" 2>&1
cat "$build/sim.log"
grep -q '^PASS' "$build/sim.log"
result $? "simulation"

# A wrong slot in the expected changes must be caught
echo "run: simulating with a corrupted expectation"
sed 's/^551008 5 /551008 4 /' "$root/tests/cases/slot_timer_basic.exp" > "$build/bad.exp"
timeout 600 "$build/obj/Vtb_slot_timer" +stim="$root/tests/cases/slot_timer_basic.stim" \
    +exp="$build/bad.exp" > "$build/sim_bad.log" 2>&1
grep -q '^FAIL' "$build/sim_bad.log"
result $? "corrupted expectation caught"

finish
