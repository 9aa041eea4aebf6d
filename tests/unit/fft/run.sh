#!/usr/bin/env bash
# FFT unit tests

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD_DIR:-$ROOT/build/unit_fft}
PYTHON=${PYTHON:-python3}
SRAM=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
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

# Run a simulation and look for its PASS line
expect_pass() {
    local name=$1
    shift
    if timeout 600 "$@" > "$BUILD/$name.log" 2>&1 && grep -q "^PASS" "$BUILD/$name.log"; then
        record pass "$name"
    else
        tail -n 20 "$BUILD/$name.log"
        record fail "$name"
    fi
    grep -E "^tb_fft: (pass pipeline|.*longest|pass 2 held|[a-z_]+ gate )" "$BUILD/$name.log" || true
}

# Run a simulation on a bad input and require the named failure
expect_failure() {
    local name=$1
    local pattern=$2
    shift 2
    timeout 600 "$@" > "$BUILD/$name.log" 2>&1
    if grep -q "^PASS" "$BUILD/$name.log" || ! grep -q "$pattern" "$BUILD/$name.log"; then
        tail -n 20 "$BUILD/$name.log"
        record fail "$name (the bad input was not caught)"
    else
        record pass "$name (caught: $(grep -m1 "$pattern" "$BUILD/$name.log" | sed 's/^ *//'))"
    fi
}

# Check the generated table and vectors against their generators
echo "run.sh: checking the twiddle table and the test vectors"
if $PYTHON scripts/gen_twiddle.py --check; then
    record pass "twiddle table"
else
    record fail "twiddle table"
fi
if $PYTHON tests/unit/fft/gen_vectors.py --check; then
    record pass "vectors"
else
    record fail "vectors"
fi

VERILATOR_FLAGS=(--binary --timing --assert -j 2 --build-jobs 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN)
FFT_RTL=(rtl/prx_pkg.sv rtl/prx_mult.sv rtl/prx_clock_gate.sv rtl/prx_sram_512x16.sv rtl/prx_sram_512x32.sv
         rtl/prx_fft_cos_rom.sv rtl/prx_fft_twiddle.sv rtl/prx_fft_butterfly.sv rtl/prx_fft_address.sv rtl/prx_fft.sv)

# Lint the unit on its own, with a plain clock gate cell. The assertions are disabled by rst_n, which lint counts as
# a synchronous use, and the write address decoder leaves its twiddle output open.
echo "run.sh: linting prx_fft"
printf 'module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);\nassign GCLK = CLK & (GATE | SCE);\nendmodule\n' \
    > "$BUILD/sg13g2_slgcp_1_lint.v"
if verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-SYNCASYNCNET \
        -Wno-PINCONNECTEMPTY --top-module prx_fft rtl/prx_pkg.sv rtl/prx_mult.sv rtl/prx_clock_gate.sv \
        rtl/prx_fft_cos_rom.sv rtl/prx_fft_twiddle.sv rtl/prx_fft_butterfly.sv rtl/prx_fft_address.sv rtl/prx_fft.sv \
        "$BUILD/sg13g2_slgcp_1_lint.v" > "$BUILD/lint.log" 2>&1; then
    record pass "lint"
else
    cat "$BUILD/lint.log"
    record fail "lint"
fi

# Build both testbenches

echo "run.sh: building tb_butterfly"
verilator "${VERILATOR_FLAGS[@]}" --top-module tb_butterfly -Mdir "$BUILD/butterfly" \
    rtl/prx_mult.sv rtl/prx_fft_cos_rom.sv rtl/prx_fft_twiddle.sv rtl/prx_fft_butterfly.sv \
    tests/unit/fft/tb_butterfly.sv > "$BUILD/butterfly_build.log" 2>&1
butterfly_built=$?

echo "run.sh: building tb_fft"
verilator "${VERILATOR_FLAGS[@]}" --top-module tb_fft -Mdir "$BUILD/fft" \
    "${FFT_RTL[@]}" tests/unit/sg13g2_slgcp_1.v \
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v" tests/unit/fft/tb_fft.sv > "$BUILD/fft_build.log" 2>&1
fft_built=$?

# Butterfly and twiddle table against the model
if [ $butterfly_built -eq 0 ]; then
    echo "run.sh: running butterfly vectors"
    expect_pass butterfly "$BUILD/butterfly/Vtb_butterfly" +vectors="$CASES/fft_butterfly.hex"
else
    tail -n 20 "$BUILD/butterfly_build.log"
    record fail "tb_butterfly build"
fi

if [ $fft_built -eq 0 ]; then
    TB=("$BUILD/fft/Vtb_fft" +input="$CASES/fft_stream_in.hex" +expected="$CASES/fft_stream_out.hex")

    # Symbols at the nominal schedule, with the cycle limit checked
    echo "run.sh: running the symbol stream, full grant"
    expect_pass fft_nominal "${TB[@]}"

    # Pass 10 bubbles, scattered estimator reads and the est_busy interlock
    echo "run.sh: running the symbol stream, random grant and estimator hold"
    expect_pass fft_stress "${TB[@]}" +gap=10 +random_grant=1 +random_reads=1 +estimator_hold=300 +check_cycles=0

    # Bad inputs that the checks must catch
    echo "run.sh: running bad inputs"
    sed '0,/^[0-9a-f]\{8\}$/s//deadbeef/' "$CASES/fft_stream_out.hex" > "$BUILD/fft_stream_out_bad.hex"
    expect_failure bad_expected "FAIL: fft" "$BUILD/fft/Vtb_fft" +input="$CASES/fft_stream_in.hex" \
        +expected="$BUILD/fft_stream_out_bad.hex"
    expect_failure bad_guard "framer_write_meets_read" "${TB[@]}" +guard=100
    expect_failure bad_sym_ready "sym_ready_while_busy" "${TB[@]}" +ready_early=1
    expect_failure bad_estimator_read "estimator_read_while_owned" "${TB[@]}" +read_during=1
    expect_failure bad_gate_count "sequence gate edges differ" "${TB[@]}" +miscount=sequence
else
    tail -n 20 "$BUILD/fft_build.log"
    record fail "tb_fft build"
fi

echo "fft: $passed passed, $failed failed"
[ $failed -eq 0 ]
