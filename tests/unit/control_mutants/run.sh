#!/usr/bin/env bash
# Control logic mutants

set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit_control}/control_mutants"
mkdir -p "$build"

# Write a copy of the RTL for the design and for each mutant
echo "control mutants: writing the copies"
python3 - "$root/rtl" "$build" > "$build/list.txt" <<'PYTHON'
import shutil
import sys
from pathlib import Path

rtl, build = Path(sys.argv[1]), Path(sys.argv[2])

# Write strobe held at 1 for erasure_enable alone: with wr_en low it loads CONTROL bit 3 whenever the address is CONTROL
STROBE_END = """            endcase
        end
    end

    // Soft resets, one counter per part
"""
STROBE_HELD = """            endcase
        end else if (wr_addr == ADDR_CONTROL) begin
            erasure_enable <= wr_data[3];
        end
    end

    // Soft resets, one counter per part
"""

# First stage of u_correlator.u_ack_sync left out of the reset
# Every prx_sync shares the module's line, so the copy adds a second module without the reset and only the
# correlator's acknowledge synchronizer is switched to it.
SYNC_BLOCK = """    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= '0;
            stage2 <= '0;
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end
"""
SYNC_UNRESET = """    always_ff @(posedge clk) begin
        stage1 <= d;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2 <= '0;
        end else begin
            stage2 <= stage1;
        end
    end
"""
SYNC_MODULE = "module prx_sync #("
SYNC_UNRESET_MODULE = "module prx_sync_stage1_unreset #("
ACK_INSTANCE = "    prx_sync u_ack_sync ("
ACK_INSTANCE_UNRESET = "    prx_sync_stage1_unreset u_ack_sync ("

# Sample FIFO full flag stuck at 0
# The line belongs to prx_async_fifo, which also serves the host link, so the change is confined by the
# parameters: only the sample FIFO has 13-bit words and 16 entries.
FULL = "            wr_full     <= wr_ptr_gray_next == (rd_ptr_gray_sync ^ FULL_MASK);\n"
FULL_STUCK = ("            wr_full     <= (WIDTH == 13 && ADDR_BITS == 4) ? 1'b0\n"
              "                         : wr_ptr_gray_next == (rd_ptr_gray_sync ^ FULL_MASK);\n")

# valid[6] stuck at 0 in the enable of u_accumulate.u_pipeline_gate
PIPELINE = "    assign pipeline_enable = p10_out_valid | (|valid[6:1]);\n"
PIPELINE_STUCK = "    assign pipeline_enable = p10_out_valid | (|{1'b0, valid[5:1]});\n"


def replace_once(name, text, line, mutant, file):
    if text.count(line) != 1:
        sys.exit(f"control mutants: the lines of {name} are found {text.count(line)} times in {file}")
    return text.replace(line, mutant)


def sync_stage1_unreset(copy, every_instance):
    text = (copy / "prx_sync.sv").read_text()
    unreset = replace_once("ack_sync_stage1_unreset", text, SYNC_BLOCK, SYNC_UNRESET, "prx_sync.sv")
    if every_instance:
        (copy / "prx_sync.sv").write_text(unreset)
        return
    unreset = replace_once("ack_sync_stage1_unreset", unreset, SYNC_MODULE, SYNC_UNRESET_MODULE, "prx_sync.sv")
    (copy / "prx_sync.sv").write_text(text + "\n" + unreset)
    correlator = (copy / "prx_correlator.sv").read_text()
    correlator = replace_once("ack_sync_stage1_unreset", correlator, ACK_INSTANCE, ACK_INSTANCE_UNRESET,
                              "prx_correlator.sv")
    (copy / "prx_correlator.sv").write_text(correlator)


def edit(file, line, mutant):
    def apply(copy):
        text = (copy / file).read_text()
        (copy / file).write_text(replace_once(copy.parent.name, text, line, mutant, file))
    return apply


# Name, kind, the change and the benches; the module-wide synchronizer change shows that the prx_sync check
# itself catches it
LINK = "registers crossings"
COPIES = [
    ("design", "design", None, LINK + " estimator"),
    ("erasure_enable_strobe_held", "mutant", edit("prx_registers.sv", STROBE_END, STROBE_HELD), LINK),
    ("ack_sync_stage1_unreset", "mutant", lambda copy: sync_stage1_unreset(copy, False), LINK),
    ("sample_fifo_never_full", "mutant", edit("prx_async_fifo.sv", FULL, FULL_STUCK), LINK),
    ("pipeline_enable_valid6_stuck", "mutant", edit("prx_estimator_accumulate.sv", PIPELINE, PIPELINE_STUCK),
     "estimator"),
    ("every_sync_stage1_unreset", "module-wide", lambda copy: sync_stage1_unreset(copy, True), LINK),
]

for name, kind, change, benches in COPIES:
    copy = build / name / "rtl"
    shutil.rmtree(build / name, ignore_errors=True)
    copy.mkdir(parents=True)
    for path in rtl.glob("*.sv"):
        shutil.copy(path, copy)
    if change:
        change(copy)
    print(name, kind, benches)
PYTHON

# Judge one bench on one copy: pass, fail when the simulation ran to a failing verdict, or error
run_bench() {
    local copy=$1 bench=$2 log
    log="$build/$copy/$bench.log"
    case $bench in
        registers)
            if RTL_DIR="$build/$copy/rtl" BUILD_DIR="$build/$copy" bash "$root/tests/unit/registers/run.sh" > "$log" 2>&1; then
                grep -q '^PASS$' "$log" && echo pass || echo error
            elif grep -q '^run: simulating$' "$log" && grep -qE '^FAIL: [0-9]+ errors$' "$log"; then
                echo fail
            else
                echo error
            fi
            ;;
        crossings)
            if RTL_DIR="$build/$copy/rtl" BUILD_DIR="$build/$copy" bash "$root/tests/unit/frontend/crossings.sh" > "$log" 2>&1; then
                grep -q '^crossings: 3 passed, 0 failed$' "$log" && echo pass || echo error
            elif grep -qE '^FAIL [a-z_]+: FAIL: [a-z_]+, [0-9]+ errors$' "$log" \
                && ! grep -qE '^FAIL (build|[a-z_]+: (no verdict|FAIL: watchdog))' "$log"; then
                echo fail
            else
                echo error
            fi
            ;;
        estimator)
            if RTL_DIR="$build/$copy/rtl" BUILD_DIR="$build/$copy" bash "$root/tests/unit/estimator/run.sh" > "$log" 2>&1; then
                grep -qE '^estimator: [0-9]+ passed, 0 failed$' "$log" && echo pass || echo error
            elif grep -qE '^run: simulation with seed [0-9]+ FAILED$' "$log" && grep -qE '^FAIL: estimator, [0-9]+ errors$' "$log" \
                && ! grep -qE '^(run: build FAILED|FAIL: estimator, time-out)' "$log"; then
                echo fail
            else
                echo error
            fi
            ;;
    esac
}

# Quote the first error of a failing bench, for the estimator an edge count if there is one
first_error() {
    local log=$1 bench=$2
    if [ "$bench" = estimator ]; then
        { grep -E '^cycle [0-9]+: ERROR gate ' "$log"; grep -E '^cycle [0-9]+: ERROR ' "$log"; } | head -n 1 \
            | sed -E 's/^cycle [0-9]+: ERROR /FAIL: /; s/ +/ /g' | cut -c 1-100 || true
    else
        grep -E '^FAIL: ' "$log" | grep -vE '^FAIL: [0-9]+ errors$' | head -n 1 | cut -c 1-100 || true
    fi
}

# Run the listed benches on every copy
failed=0
caught=0
mutants=0
design=passes
while read -r name kind benches; do
    failing=""
    broken=""
    first=""
    for bench in $benches; do
        verdict=$(run_bench "$name" "$bench")
        if [ "$verdict" = fail ]; then
            failing="$failing $bench"
            [ -n "$first" ] || first=$(first_error "$build/$name/$bench.log" "$bench")
        fi
        [ "$verdict" = error ] && broken="$broken $bench"
    done
    [ "$kind" = mutant ] && mutants=$((mutants + 1))
    if [ -n "$broken" ]; then
        echo "FAIL: $name could not be judged, error in$broken, see $build/$name"
        failed=$((failed + 1))
        [ "$kind" = design ] && design="could not be judged"
    elif [ "$kind" = design ]; then
        if [ -n "$failing" ]; then
            echo "FAIL: design fails$failing, see $build/$name"
            failed=$((failed + 1))
            design=fails
        else
            printf "%-28s passes %s\n" "$name" "$benches"
        fi
    elif [ -n "$failing" ]; then
        printf "%-28s caught by%s: %s\n" "$name" "$failing" "$first"
        [ "$kind" = mutant ] && caught=$((caught + 1))
    else
        echo "FAIL: $name ($kind) survived $benches"
        failed=$((failed + 1))
    fi
done < "$build/list.txt"

echo "control mutants: $caught of $mutants caught, design $design"
[ "$failed" -eq 0 ]
