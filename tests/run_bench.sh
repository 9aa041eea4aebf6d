#!/usr/bin/env bash
# Chip testbench runs

set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${THREADS:-4}
mkdir -p "$build"

# Read the file lists and runs from design.json
python3 - > "$build/design.env" <<'EOF'
import json
import shlex
from pathlib import Path

path = Path("design.json")
design = json.loads(path.read_text()) if path.exists() else {}
files = design.get("files") or ["rtl/prx_pkg.sv"] + sorted(
    str(p) for p in Path("rtl").glob("*.sv") if p.name != "prx_pkg.sv")
bench = design.get("bench") or {}
runs = bench.get("plusargs") or [
    "+test=workload", "+test=guard264", "+test=reset_afe", "+test=reset_link",
    "+test=reset_core", "+test=reset_pin", "+test=host_stop", "+test=tone_map",
    "+test=impulse", "+test=offset", "+test=registers", "+test=gain"]
extra = Path("tests/bench_extra_runs.txt")
runs = runs + [line.strip() for line in extra.read_text().splitlines()
               if line.strip() and not line.startswith("#")]
print("rtl_files=(%s)" % " ".join(shlex.quote(f) for f in files))
print("inc_dirs=(%s)" % " ".join(shlex.quote(d) for d in (design.get("inc") or [])))
print("defines=(%s)" % " ".join(shlex.quote(d) for d in (design.get("defines") or [])))
print("bench_top=%s" % shlex.quote(bench.get("top", "prx_chip_tb")))
print("bench_files=(%s)" % " ".join(shlex.quote(f) for f in (bench.get("files") or ["tb/prx_chip_tb.sv"])))
print("runs=(%s)" % " ".join(shlex.quote(r) for r in runs))
EOF
source "$build/design.env"

# Kit models, with a local model of the clock gate
models=(
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    tests/sg13g2_slgcp_1.v
)

# Build
echo "Building $bench_top with Verilator ($threads threads)"
start=$(date +%s)
verilator --binary --timing -j "$threads" --top-module "$bench_top" \
    --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MODDUP -DFUNCTIONAL \
    "${defines[@]/#/-D}" "${inc_dirs[@]/#/-I}" \
    --Mdir "$build/obj" -o bench \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "${models[@]}" "${rtl_files[@]}" "${bench_files[@]}" > "$build/build.log" 2>&1 || {
    grep -m 5 "%Error" "$build/build.log" || tail -n 20 "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 1
}
echo "Built in $(( $(date +%s) - start )) s"

# Damage one expectation at a time in a copy of the cases and require a failure
if [ "${1:-}" = "--self-test" ]; then
    failed=0
    while read -r run file where digit mask what; do
        scratch="$build/self_test_$run"
        rm -rf "$scratch"
        mkdir -p "$scratch/tests"
        cp -r tests/cases "$scratch/tests/"
        python3 - "$scratch/tests/cases/bench_${run}_${file}.hex" "$where" "$digit" "$mask" <<'PYTHON'
import sys
path, where, digit, mask = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4], 16)
lines = open(path).read().split("\n")
if where.startswith("after:"):
    line = next(n for n, text in enumerate(lines) if text.startswith(where[6:])) + 1
elif where.startswith("at:"):
    line = next(n for n, text in enumerate(lines) if text.startswith(where[3:]))
else:
    line = int(where)
text = lines[line]
position = len(text) - 1 - digit
lines[line] = text[:position] + "%x" % (int(text[position], 16) ^ mask) + text[position + 1:]
open(path, "w").write("\n".join(lines))
PYTHON
        (cd "$scratch" && "$OLDPWD/$build/obj/bench" +verilator+seed+1 "+test=$run" +period_ns=8.333 > run.log 2>&1) || true
        if grep -q "BENCH FAIL" "$scratch/run.log"; then
            echo "$run, damaged $what: fails as it must"
        else
            echo "$run, damaged $what: NOT caught"
            failed=$((failed + 1))
        fi
    done <<'CASES'
workload expect 300 1 4 a carrier word
gain expect 20 13 8 the slot field of a header
registers script after:04000000 0 1 the expected ID
tone_map script after:06000000 0 1 a tone-map load bit
host_stop script at:0c0004e2 2 4 the host_clk stop time
offset script after:15000014 0 4 the ideal STEP_DELTA
CASES
    [ "$failed" -eq 0 ]
    exit
fi

# Pick the runs
selected=()
if [ $# -eq 0 ]; then
    selected=("${runs[@]}")
else
    for name in "$@"; do
        found="+test=$name"
        for run in "${runs[@]}"; do
            case "$run" in
                "+test=$name"|"+test=$name "*) found=$run ;;
            esac
        done
        selected+=("$found")
    done
fi

# Run each from the project root, as sign-off does
failed=0
total=0
for run in "${selected[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$build/${name//[=,]/_}.log"
    begin=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/bench" +verilator+seed+1 $run +period_ns=8.333 > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $begin" | bc)
    total=$(echo "$total + $seconds" | bc)
    # Verilator's own report follows $finish, so skip it when looking for the verdict
    verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" -e "Assertion failed" "$log"; then
        result=PASS
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    printf "%-24s %s %6.2f s  %s\n" "$name" "$result" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    [ "$result" = PASS ] || grep -m 3 "ERROR\|watchdog" "$log" | sed 's/^/    /' || true
done
printf "%d runs, %d failed, %.2f s in all\n" "${#selected[@]}" "$failed" "$total"
[ "$failed" -eq 0 ]
