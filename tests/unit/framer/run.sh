#!/usr/bin/env bash
# Framer unit tests

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD_DIR:-$ROOT/build/unit_fft}/framer
PYTHON=${PYTHON:-python3}
CASES=$ROOT/tests/cases
mkdir -p "$BUILD"
cd "$ROOT"

passed=0
failed=0

record() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
        echo "run.sh: pass: $2"
    else
        failed=$((failed + 1))
        echo "run.sh: FAIL: $2"
    fi
}

# Check the committed vectors against the model
echo "run.sh: checking the test vectors"
if $PYTHON tests/unit/framer/gen_vectors.py --check; then
    record pass "vectors"
else
    record fail "vectors"
fi

# Lint the unit on its own, with a plain clock gate cell
echo "run.sh: linting prx_framer"
printf 'module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);\nassign GCLK = CLK & (GATE | SCE);\nendmodule\n' \
    > "$BUILD/sg13g2_slgcp_1_lint.v"
if verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module prx_framer \
        rtl/prx_pkg.sv rtl/prx_clock_gate.sv rtl/prx_framer.sv "$BUILD/sg13g2_slgcp_1_lint.v" > "$BUILD/lint.log" 2>&1; then
    record pass "lint"
else
    cat "$BUILD/lint.log"
    record fail "lint"
fi

# Build the testbench
echo "run.sh: building tb_framer"
if verilator --binary --timing --assert -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_framer \
        -Mdir "$BUILD" rtl/prx_pkg.sv rtl/prx_clock_gate.sv rtl/prx_framer.sv tests/unit/sg13g2_slgcp_1.v \
        tests/unit/framer/tb_framer.sv > "$BUILD/build.log" 2>&1; then
    TB=("$BUILD/Vtb_framer" +stimulus="$CASES/framer_stimulus.hex")

    # Stream of frames against the model
    echo "run.sh: running the frame stream"
    timeout 600 "${TB[@]}" +trace="$CASES/framer_trace.hex" +symbols="$CASES/framer_symbols.hex" \
        > "$BUILD/framer.log" 2>&1
    grep -E "^tb_framer: ([0-9]+ samples, [0-9]+ writes|[a-z]+ gate )" "$BUILD/framer.log"
    if grep -q "^PASS" "$BUILD/framer.log"; then
        record pass "framer"
    else
        tail -n 20 "$BUILD/framer.log"
        record fail "framer"
    fi

    # Corrupt one write index and one sym_info, and require the testbench to notice
    echo "run.sh: running bad inputs"
    $PYTHON - "$CASES" "$BUILD" <<'PYTHON'
import sys
from pathlib import Path
cases, build = Path(sys.argv[1]), Path(sys.argv[2])

# Move the first useful write to another address
lines = (cases / "framer_trace.hex").read_text().splitlines()
first = next(i for i, line in enumerate(lines) if not line.startswith("//") and int(line, 16) >> 20)
lines[first] = f"{int(lines[first], 16) ^ 1 << 10:06x}"
(build / "trace_bad.hex").write_text("\n".join(lines) + "\n")

# Flip the impulse flag of the first symbol
lines = (cases / "framer_symbols.hex").read_text().splitlines()
first = next(i for i, line in enumerate(lines) if line.startswith("// symbol")) + 1
lines[first] = f"{int(lines[first], 16) ^ 1:05x}"
(build / "symbols_bad.hex").write_text("\n".join(lines) + "\n")
PYTHON
    for bad in trace symbols; do
        if [ $bad = trace ]; then
            args=(+trace="$BUILD/trace_bad.hex" +symbols="$CASES/framer_symbols.hex")
        else
            args=(+trace="$CASES/framer_trace.hex" +symbols="$BUILD/symbols_bad.hex")
        fi
        if cmp -s "$BUILD/${bad}_bad.hex" "$CASES/framer_$bad.hex"; then
            record fail "bad_$bad (the corruption did not change the file)"
            continue
        fi
        timeout 600 "${TB[@]}" "${args[@]}" > "$BUILD/bad_$bad.log" 2>&1
        if grep -q "^FAIL" "$BUILD/bad_$bad.log"; then
            record pass "bad_$bad (caught: $(grep -m1 "^tb_framer: cycle" "$BUILD/bad_$bad.log"))"
        else
            record fail "bad_$bad (the bad input was not caught)"
        fi
    done

    # Expect one edge too many of a gated clock, and require the testbench to notice
    timeout 600 "${TB[@]}" +trace="$CASES/framer_trace.hex" +symbols="$CASES/framer_symbols.hex" +miscount=symbol \
        > "$BUILD/bad_gate_count.log" 2>&1
    if grep -q "^FAIL" "$BUILD/bad_gate_count.log" && grep -q "symbol gate edges differ" "$BUILD/bad_gate_count.log"; then
        record pass "bad_gate_count (caught: $(grep -m1 "gate edges differ" "$BUILD/bad_gate_count.log"))"
    else
        record fail "bad_gate_count (the wrong count was not caught)"
    fi
else
    tail -n 20 "$BUILD/build.log"
    record fail "tb_framer build"
fi

echo "framer: $passed passed, $failed failed"
[ $failed -eq 0 ]
