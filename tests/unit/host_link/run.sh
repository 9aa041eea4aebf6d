#!/usr/bin/env bash
# Host link unit test

set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit_link}/host_link"
rtl="${RTL_DIR:-$root/rtl}"
must_fail_copy="${MUST_FAIL_COPY:-1}"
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

# Require the FIFO, which another unit owns
fifo="$rtl/prx_async_fifo.sv"
if [ ! -f "$fifo" ]; then
    echo "FAIL: prx_async_fifo.sv is missing from $rtl"
    exit 1
fi

# Build the testbench, and a copy whose truncation tracker is reset with the link
build_bench() {
    local obj=$1
    shift
    verilator --binary --timing --timescale 1ps/1ps -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_host_link --Mdir "$build/$obj" \
        +define+VECTORS=\""$root/tests/cases"\" "$@" \
        "$rtl/prx_pkg.sv" "$rtl/prx_sync.sv" "$rtl/prx_reset_sync.sv" "$rtl/prx_clock_gate.sv" \
        "$root/tests/unit/sg13g2_slgcp_1.v" "$fifo" \
        "$rtl"/prx_host_tx*.sv "$rtl"/prx_host_rx*.sv "$rtl/prx_registers.sv" \
        "$here/tb_host_link.sv" > "$build/$obj.log" 2>&1 || { cat "$build/$obj.log"; echo "FAIL: build of $obj"; exit 1; }
}

echo "run: building with verilator"
build_bench obj
if [ "$must_fail_copy" = 1 ]; then
    build_bench obj_tracker_on_link_reset +define+TRACKER_ON_LINK_RESET
fi

# Run and require the pass line
echo "run: simulating"
timeout 600 "$build/obj/Vtb_host_link" | tee "$build/sim.log"
grep -q '^PASS' "$build/sim.log" || { echo "FAIL: tb_host_link"; exit 1; }
if [ "$must_fail_copy" != 1 ]; then
    echo "run: PASS"
    exit 0
fi

# Show that the reset checks catch a tracker that the link reset clears
echo "run: simulating with the tracker on the link reset, which must fail"
timeout 600 "$build/obj_tracker_on_link_reset/Vtb_host_link" > "$build/sim_tracker_on_link_reset.log" || true
grep '^FAIL' "$build/sim_tracker_on_link_reset.log" | head -n 4
if grep -q '^PASS' "$build/sim_tracker_on_link_reset.log"; then
    echo "FAIL: the reset checks passed a tracker cleared by the link reset"
    exit 1
fi
echo "run: PASS, and the tracker on the link reset fails as it must"
