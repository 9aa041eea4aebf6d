#!/usr/bin/env bash
# Register block unit test

set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit_link}/registers"
rtl="${RTL_DIR:-$root/rtl}"
mkdir -p "$build"

# Regenerate the vectors from the model and check that the committed ones match
echo "run: generating vectors"
python3 "$here/make_vectors.py" --out "$build/vectors"
for path in "$build"/vectors/host_link_*; do
    name="$(basename "$path")"
    if ! cmp -s "$path" "$root/tests/cases/$name"; then
        echo "FAIL: tests/cases/$name differs from the model's output"
        exit 1
    fi
done

# Build the testbench
echo "run: building with verilator"
verilator --binary --timing --timescale 1ps/1ps -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_registers --Mdir "$build/obj" \
    +define+VECTORS=\""$root/tests/cases"\" \
    "$rtl/prx_clock_gate.sv" "$root/tests/unit/sg13g2_slgcp_1.v" "$rtl/prx_registers.sv" "$here/tb_registers.sv" > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; echo "FAIL: build"; exit 1; }

# Run and require the pass line
echo "run: simulating"
timeout 300 "$build/obj/Vtb_registers" | tee "$build/sim.log"
grep -q '^PASS' "$build/sim.log"
