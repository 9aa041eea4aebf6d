#!/usr/bin/env bash
# Estimator unit test

set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit_est}/estimator"
rtl_dir="${RTL_DIR:-$root/rtl}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build/cases" "$build/bad"
passed=0
failed=0

rtl=(
    "$rtl_dir/prx_pkg.sv"
    "$rtl_dir/prx_mult.sv"
    "$rtl_dir/prx_clock_gate.sv"
    "$rtl_dir/prx_estimator_fifo.sv"
    "$rtl_dir/prx_estimator_pass.sv"
    "$rtl_dir/prx_estimator_products.sv"
    "$rtl_dir/prx_estimator_accumulate.sv"
    "$rtl_dir/prx_estimator_divider.sv"
    "$rtl_dir/prx_estimator_correction.sv"
    "$rtl_dir/prx_estimator.sv"
)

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
    echo "estimator: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

# Regenerate the vectors from the model and compare them with the committed ones
echo "run: generating vectors"
python3 "$here/make_vectors.py" --out "$build/cases" > "$build/make_vectors.log" 2>&1
status=$?
tail -n 1 "$build/make_vectors.log"
if [ $status -eq 0 ]; then
    for path in "$build"/cases/estimator_*.hex; do
        if ! cmp -s "$path" "$root/tests/cases/$(basename "$path")"; then
            echo "run: tests/cases/$(basename "$path") differs from the model's output"
            status=1
        fi
    done
fi
result $status "vectors"

# Lint the unit on its own, with a plain clock gate cell. The hand-over
# assertion is disabled by rst_n, which lint counts as a synchronous use.
echo "run: linting prx_estimator"
printf 'module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);\nassign GCLK = CLK & (GATE | SCE);\nendmodule\n' \
    > "$build/sg13g2_slgcp_1_lint.v"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-SYNCASYNCNET --top-module prx_estimator \
    "${rtl[@]}" "$build/sg13g2_slgcp_1_lint.v" > "$build/lint.log" 2>&1
status=$?
[ $status -eq 0 ] || cat "$build/lint.log"
result $status "lint"

# Build the testbench with the kit's SRAM models
echo "run: building with verilator"
if ! verilator --binary --timing --assert -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -DFUNCTIONAL --top-module tb_estimator --Mdir "$build/obj" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$here/sg13g2_slgcp_1.v" "$rtl_dir/prx_sram_512x64.sv" "${rtl[@]}" "$here/tb_estimator.sv" \
    > "$build/verilator.log" 2>&1; then
    cat "$build/verilator.log"
    result 1 "build"
    finish
fi

# Run the symbols with three seeds and require the pass line
for seed in 1 2 3; do
    echo "run: simulating with seed $seed"
    timeout 600 "$build/obj/Vtb_estimator" +cases="$root/tests/cases" +verilator+seed+$seed > "$build/sim_$seed.log" 2>&1
    grep -v "match the model" "$build/sim_$seed.log" | grep -v '^-'
    grep -q '^PASS' "$build/sim_$seed.log"
    result $? "simulation with seed $seed"
done

# A corrupted correction and SNR word must be caught
echo "run: simulating with corrupted vectors"
cp "$root"/tests/cases/estimator_*.hex "$build/bad/"
python3 - "$build/bad" <<'PYTHON'
import sys
folder = sys.argv[1]
for name, line in (("estimator_offset.hex", None), ("estimator_snr.hex", 700)):
    path = f"{folder}/{name}"
    lines = open(path).read().split("\n")
    if line is None:
        line = next(index for index, text in enumerate(lines) if text.startswith("1"))
    lines[line] = lines[line][:-1] + ("1" if lines[line][-1] == "0" else "0")
    open(path, "w").write("\n".join(lines))
PYTHON
timeout 600 "$build/obj/Vtb_estimator" +cases="$build/bad" > "$build/sim_bad.log" 2>&1
grep -q '^FAIL' "$build/sim_bad.log" && [ "$(grep -c ERROR "$build/sim_bad.log")" -eq 2 ]
result $? "corrupted vectors caught"

# Pass-10 outputs one cycle late must trip the hand-over assertion
echo "run: simulating with pass-10 outputs 12 cycles after issue"
timeout 600 "$build/obj/Vtb_estimator" +cases="$root/tests/cases" +p10_latency=12 > "$build/sim_late.log" 2>&1
grep -q 'p10_output_latency' "$build/sim_late.log" && ! grep -q '^PASS' "$build/sim_late.log"
result $? "late hand-over caught"

# One more expected edge of a gate must fail the edge count
echo "run: simulating with one edge too many expected of u_chan_write_gate"
timeout 600 "$build/obj/Vtb_estimator" +cases="$root/tests/cases" +gate_skew=1 > "$build/sim_skew.log" 2>&1
grep -q 'ERROR gate u_chan_write_gate has' "$build/sim_skew.log" && grep -q '^FAIL' "$build/sim_skew.log"
result $? "wrong edge count caught"

# Build a copy of prx_estimator.sv changed by a sed script and require the
# edge check to fail on the named gate
mutant_caught() {
    local name="$1" script="$2" gate="$3"
    local folder="$build/$name"
    mkdir -p "$folder"
    sed "$script" "$rtl_dir/prx_estimator.sv" > "$folder/prx_estimator.sv"
    if cmp -s "$rtl_dir/prx_estimator.sv" "$folder/prx_estimator.sv"; then
        echo "run: the sed script for $name changed nothing"
        return 1
    fi
    if ! verilator --binary --timing --assert -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -DFUNCTIONAL --top-module tb_estimator --Mdir "$folder/obj" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$here/sg13g2_slgcp_1.v" "$rtl_dir/prx_sram_512x64.sv" "${rtl[@]:0:${#rtl[@]}-1}" \
        "$folder/prx_estimator.sv" "$here/tb_estimator.sv" > "$folder/verilator.log" 2>&1; then
        cat "$folder/verilator.log"
        return 1
    fi
    timeout 600 "$folder/obj/Vtb_estimator" +cases="$root/tests/cases" > "$build/sim_$name.log" 2>&1
    grep "ERROR gate $gate has" "$build/sim_$name.log" | head -n 1
    grep -q "ERROR gate $gate has" "$build/sim_$name.log" && grep -q '^FAIL' "$build/sim_$name.log"
}

# A symbol gate held open must fail the edge count
echo "run: simulating with u_symbol_gate held open"
mutant_caught open_gate "s/\.enable  (pass_request)/.enable  (1'b1)/" u_symbol_gate
result $? "open gate caught"

# A products gate without its stage valids must fail the edge count
echo "run: simulating with u_products_gate missing the stage valids"
mutant_caught narrow_products "s/ | (|stage_valid);/;/" u_products_gate
result $? "narrowed products gate caught"

finish
