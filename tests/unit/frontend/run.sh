#!/usr/bin/env bash
# Front-end unit tests

set -uo pipefail
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/unit_front}
bench=tests/unit/frontend
cases=tests/cases
mkdir -p "$build"
passed=0
failed=0

# Record one result from the last line of a run's log
judge() {
    local name=$1 log=$2 want=$3
    local last
    last=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)
    if [[ $last == "$want"* ]]; then
        echo "ok   $name: $last"
        passed=$((passed + 1))
    else
        echo "FAIL $name: ${last:-no verdict, see $log}"
        failed=$((failed + 1))
    fi
}

# Record a run that must fail on one gate's edge count
judge_gate() {
    local name=$1 log=$2 gate=$3
    if grep -q "^FAIL.* $gate counts" "$log" && grep -qE '^FAIL' <(grep -E '^(PASS|FAIL)' "$log" | tail -n 1); then
        echo "ok   $name: $(grep -m 1 "^FAIL.* $gate counts" "$log")"
        passed=$((passed + 1))
    else
        echo "FAIL $name: no edge count failure for $gate, see $log"
        failed=$((failed + 1))
    fi
}

# Check that the committed vectors still match the model
echo "== vectors"
if python3 "$bench/gen_vectors.py" --check > "$build/vectors.log" 2>&1; then
    echo "ok   vectors match the model"
    passed=$((passed + 1))
else
    tail -n 5 "$build/vectors.log"
    echo "FAIL vectors"
    failed=$((failed + 1))
fi

# Build the benches, two jobs each
common=(--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style)
echo "== build"
verilator "${common[@]}" --top-module tb_async_fifo --Mdir "$build/obj_fifo" \
    rtl/prx_sync.sv rtl/prx_async_fifo.sv \
    "$bench/tb_async_fifo_port.sv" "$bench/tb_async_fifo.sv" > "$build/build_fifo.log" 2>&1 \
    || { echo "FAIL build of tb_async_fifo, see $build/build_fifo.log"; exit 1; }
verilator "${common[@]}" --top-module tb_interpolator --Mdir "$build/obj_interp" \
    rtl/prx_mult.sv rtl/prx_clock_gate.sv "$bench/sg13g2_slgcp_1.sv" rtl/prx_interpolator.sv \
    "$bench/tb_framer.sv" "$bench/tb_interpolator.sv" > "$build/build_interp.log" 2>&1 \
    || { echo "FAIL build of tb_interpolator, see $build/build_interp.log"; exit 1; }
verilator "${common[@]}" --top-module tb_frontend_chain --Mdir "$build/obj_chain" \
    rtl/prx_pkg.sv rtl/prx_mult.sv rtl/prx_sync.sv rtl/prx_reset_sync.sv rtl/prx_clock_gate.sv \
    "$bench/sg13g2_slgcp_1.sv" rtl/prx_afe_capture.sv rtl/prx_async_fifo.sv \
    rtl/prx_correlator_tree.sv rtl/prx_correlator.sv rtl/prx_interpolator.sv \
    "$bench/tb_framer.sv" "$bench/tb_frontend_chain.sv" > "$build/build_chain.log" 2>&1 \
    || { echo "FAIL build of tb_frontend_chain, see $build/build_chain.log"; exit 1; }

# Build the chain again with the gain handshake in the datapath reset, for a run that must fail
verilator "${common[@]}" --top-module tb_frontend_chain --Mdir "$build/obj_chain_handshake" \
    +define+HANDSHAKE_ON_DATAPATH_RESET \
    rtl/prx_pkg.sv rtl/prx_mult.sv rtl/prx_sync.sv rtl/prx_reset_sync.sv rtl/prx_clock_gate.sv \
    "$bench/sg13g2_slgcp_1.sv" rtl/prx_afe_capture.sv rtl/prx_async_fifo.sv \
    rtl/prx_correlator_tree.sv rtl/prx_correlator.sv rtl/prx_interpolator.sv \
    "$bench/tb_framer.sv" "$bench/tb_frontend_chain.sv" > "$build/build_chain_handshake.log" 2>&1 \
    || { echo "FAIL build of tb_frontend_chain with the handshake on the datapath reset, see $build/build_chain_handshake.log"; exit 1; }

# Build both benches again from copies of the RTL with one gate wrong, for runs that must fail
# The emit gate is forced open, and the product gate follows the sample strobe alone.
mkdir -p "$build/rtl_emit_open" "$build/rtl_product_strobe"
sed 's/\.enable  (stage_valid\[LATENCY-1\]),/.enable  (1'"'"'b1),/' rtl/prx_interpolator.sv > "$build/rtl_emit_open/prx_interpolator.sv"
sed 's/\.enable  (accept | product_valid\[0\] | product_valid\[1\]),/.enable  (accept),/' rtl/prx_correlator.sv \
    > "$build/rtl_product_strobe/prx_correlator.sv"
cmp -s rtl/prx_interpolator.sv "$build/rtl_emit_open/prx_interpolator.sv" \
    && { echo "FAIL the emit gate enable was not found in rtl/prx_interpolator.sv"; exit 1; }
cmp -s rtl/prx_correlator.sv "$build/rtl_product_strobe/prx_correlator.sv" \
    && { echo "FAIL the product gate enable was not found in rtl/prx_correlator.sv"; exit 1; }
verilator "${common[@]}" --top-module tb_interpolator --Mdir "$build/obj_interp_emit_open" \
    rtl/prx_mult.sv rtl/prx_clock_gate.sv "$bench/sg13g2_slgcp_1.sv" "$build/rtl_emit_open/prx_interpolator.sv" \
    "$bench/tb_framer.sv" "$bench/tb_interpolator.sv" > "$build/build_interp_emit_open.log" 2>&1 \
    || { echo "FAIL build of tb_interpolator with the emit gate open, see $build/build_interp_emit_open.log"; exit 1; }
verilator "${common[@]}" --top-module tb_frontend_chain --Mdir "$build/obj_chain_product_strobe" \
    rtl/prx_pkg.sv rtl/prx_mult.sv rtl/prx_sync.sv rtl/prx_reset_sync.sv rtl/prx_clock_gate.sv \
    "$bench/sg13g2_slgcp_1.sv" rtl/prx_afe_capture.sv rtl/prx_async_fifo.sv \
    rtl/prx_correlator_tree.sv "$build/rtl_product_strobe/prx_correlator.sv" rtl/prx_interpolator.sv \
    "$bench/tb_framer.sv" "$bench/tb_frontend_chain.sv" > "$build/build_chain_product_strobe.log" 2>&1 \
    || { echo "FAIL build of tb_frontend_chain with the product gate on the strobe, see $build/build_chain_product_strobe.log"; exit 1; }

# Build the chain again at the other correlator sizes from package copies
taps_now=$(sed -n 's/^ *localparam int CORR_TAPS = \([0-9]*\);.*/\1/p' rtl/prx_pkg.sv)
[ -n "$taps_now" ] || { echo "FAIL CORR_TAPS not found in rtl/prx_pkg.sv"; exit 1; }
other_taps=()
for taps in 32 64 128; do
    [ "$taps" = "$taps_now" ] || other_taps+=("$taps")
done
echo "CORR_TAPS is $taps_now, also building at ${other_taps[*]}"
for taps in "${other_taps[@]}"; do
    sed "s/localparam int CORR_TAPS = $taps_now;/localparam int CORR_TAPS = $taps;/" rtl/prx_pkg.sv > "$build/prx_pkg_$taps.sv"
    verilator "${common[@]}" --top-module tb_frontend_chain --Mdir "$build/obj_chain_$taps" \
        "$build/prx_pkg_$taps.sv" rtl/prx_mult.sv rtl/prx_sync.sv rtl/prx_reset_sync.sv rtl/prx_clock_gate.sv \
        "$bench/sg13g2_slgcp_1.sv" rtl/prx_afe_capture.sv rtl/prx_async_fifo.sv \
        rtl/prx_correlator_tree.sv rtl/prx_correlator.sv rtl/prx_interpolator.sv \
        "$bench/tb_framer.sv" "$bench/tb_frontend_chain.sv" > "$build/build_chain_$taps.log" 2>&1 \
        || { echo "FAIL build of tb_frontend_chain at $taps taps, see $build/build_chain_$taps.log"; exit 1; }
done

# Run every bench
echo "== run"
"$build/obj_fifo/Vtb_async_fifo" +case=$cases/frontend_fifo > "$build/fifo.log" 2>&1
judge "fifo at 40 ns and 8.333 ns" "$build/fifo.log" PASS
for test in real jitter; do
    "$build/obj_interp/Vtb_interpolator" +case=$cases/frontend_interpolator +test=$test > "$build/interp_$test.log" 2>&1
    judge "interpolator, $test spacing" "$build/interp_$test.log" PASS
done
for test in chain afe_reset dp_reset; do
    "$build/obj_chain/Vtb_frontend_chain" +case=$cases/frontend_$test +test=$test > "$build/chain_$test.log" 2>&1
    judge "chain, $test" "$build/chain_$test.log" PASS
done

for taps in "${other_taps[@]}"; do
    "$build/obj_chain_$taps/Vtb_frontend_chain" +case=$cases/frontend_chain_$taps +test=chain > "$build/chain_$taps.log" 2>&1
    judge "chain at $taps taps" "$build/chain_$taps.log" PASS
done

# Show that the interpolator check catches one wrong output word
echo "== checker on a corrupted vector"
rm -rf "$build/bad_case"
cp -r $cases/frontend_interpolator "$build/bad_case"
sed -i -e '1000s/^\(.\{9\}\)[0-9a-e]/\1f/' -e 't' -e '1000s/^\(.\{9\}\)f/\10/' "$build/bad_case/interp_out.hex"
if cmp -s $cases/frontend_interpolator/interp_out.hex "$build/bad_case/interp_out.hex"; then
    echo "FAIL corruption did not change the vector"
    failed=$((failed + 1))
else
    "$build/obj_interp/Vtb_interpolator" +case="$build/bad_case" +test=real > "$build/interp_bad.log" 2>&1
    judge "interpolator on a corrupted vector must fail" "$build/interp_bad.log" FAIL
fi

rm -rf "$build/bad_chain"
cp -r $cases/frontend_chain "$build/bad_chain"
sed -i '1500s/^./f/' "$build/bad_chain/corr_out.hex"
"$build/obj_chain/Vtb_frontend_chain" +case="$build/bad_chain" +test=chain > "$build/chain_bad.log" 2>&1
judge "chain on a corrupted vector must fail" "$build/chain_bad.log" FAIL

# Show that the gate counts catch a wrong expected count and a wrong enable
echo "== gate edge counts on a wrong count and a wrong enable"
"$build/obj_interp/Vtb_interpolator" +case=$cases/frontend_interpolator +test=real +gate_skew=u_horner2_gate \
    > "$build/interp_skew.log" 2>&1
judge_gate "interpolator with one edge too many expected must fail" "$build/interp_skew.log" u_horner2_gate
"$build/obj_chain/Vtb_frontend_chain" +case=$cases/frontend_chain +test=chain +gate_skew=u_search_gate \
    > "$build/chain_skew.log" 2>&1
judge_gate "chain with one edge too many expected must fail" "$build/chain_skew.log" u_search_gate
"$build/obj_interp_emit_open/Vtb_interpolator" +case=$cases/frontend_interpolator +test=real > "$build/interp_emit_open.log" 2>&1
judge_gate "interpolator with the emit gate forced open must fail" "$build/interp_emit_open.log" u_emit_gate
"$build/obj_chain_product_strobe/Vtb_frontend_chain" +case=$cases/frontend_chain +test=chain > "$build/chain_product_strobe.log" 2>&1
judge_gate "chain with the product gate on the strobe alone must fail" "$build/chain_product_strobe.log" u_product_gate

# Show that the datapath reset run catches a handshake that the datapath reset clears
echo "== datapath reset with the handshake in its domain"
"$build/obj_chain_handshake/Vtb_frontend_chain" +case=$cases/frontend_dp_reset +test=dp_reset > "$build/chain_dp_reset_bad.log" 2>&1
judge "chain, dp_reset with the handshake on the datapath reset must fail" "$build/chain_dp_reset_bad.log" FAIL

# Run the clock crossing checks, which keep their own tally
echo "== crossings"
BUILD_DIR="$build" bash "$bench/crossings.sh" > "$build/crossings.log" 2>&1
grep -E '^(ok|FAIL)' "$build/crossings.log"
tally=$(grep '^crossings: [0-9]* passed' "$build/crossings.log")
if [[ $tally == *", 0 failed" ]]; then
    echo "ok   $tally"
    passed=$((passed + 1))
else
    echo "FAIL ${tally:-crossings gave no tally, see $build/crossings.log}"
    failed=$((failed + 1))
fi

echo "frontend: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
