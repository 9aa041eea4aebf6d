#!/usr/bin/env bash
# Truncation tracker mutants

set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit_link}/host_link_mutants"
mkdir -p "$build"

# Write a copy of the RTL for the design and for each mutant, with the verdict the list expects
echo "mutants: writing the copies"
python3 - "$root/rtl" "$build" > "$build/list.txt" <<'PYTHON'
import shutil
import sys
from pathlib import Path

rtl, build = Path(sys.argv[1]), Path(sys.argv[2])
TRACKER = "prx_host_tx.sv"
FIFO = "prx_async_fifo.sv"
CLEAR = "end else if (drain_seen[3] | ~running) begin"
SHIFT = "drain_seen <= {drain_seen[2:0], packet_draining & packet_read};"
RESET = ("always_ff @(posedge core_clk or negedge por_n) begin\n"
         "        if (!por_n) begin\n"
         "            packet_draining <= 1'b0;")
MUTANTS = [
    ("cut_without_draining", TRACKER, "caught",
     "assign reset_cut = (packet_open | packet_draining) & ~running;",
     "assign reset_cut = packet_open & ~running;"),
    ("clear_at_drain_seen_2", TRACKER, "caught", CLEAR, CLEAR.replace("[3]", "[2]")),
    ("clear_at_drain_seen_0", TRACKER, "caught", CLEAR, CLEAR.replace("[3]", "[0]")),
    ("no_set_at_packet_end", TRACKER, "caught",
     "if (packet_end) begin\n                packet_draining <= 1'b1;",
     "if (1'b0) begin\n                packet_draining <= 1'b1;"),
    ("no_clear_while_reset", TRACKER, "caught", CLEAR, CLEAR.replace(" | ~running", "")),
    ("drain_seen_without_read", TRACKER, "caught", SHIFT, SHIFT.replace(" & packet_read", "")),
    ("drain_seen_shifted_down", TRACKER, "caught", SHIFT,
     "drain_seen <= {packet_draining & packet_read, drain_seen[3:1]};"),
    ("read_on_live_pointer", TRACKER, "caught",
     "assign packet_read = fifo_read_ptr == packet_end_ptr;",
     "assign packet_read = fifo_read_ptr == fifo_wr_ptr;"),
    ("end_pointer_never_loaded", TRACKER, "caught",
     "packet_end_ptr  <= fifo_wr_ptr;",
     "packet_end_ptr  <= packet_end_ptr;"),
    ("end_pointer_before_last_word", FIFO, "caught",
     "assign wr_ptr_next = wr_ptr_gray_next;",
     "assign wr_ptr_next = wr_ptr_gray;"),
    # Listed as surviving, because every instance of the FIFO leaves wr_empty open and no port can show it
    ("empty_on_current_pointer", FIFO, "survived",
     "assign wr_empty    = wr_ptr_gray_next == rd_ptr_gray_sync;",
     "assign wr_empty    = wr_ptr_gray == rd_ptr_gray_sync;"),
    ("draining_on_link_reset", TRACKER, "caught", RESET, RESET.replace("por_n", "core_rst_n")),
]

for name, file, expected, line, mutant in [("design", None, "survived", None, None)] + MUTANTS:
    copy = build / name / "rtl"
    shutil.rmtree(build / name, ignore_errors=True)
    copy.mkdir(parents=True)
    for path in rtl.glob("*.sv"):
        shutil.copy(path, copy)
    if file:
        text = (copy / file).read_text()
        if text.count(line) != 1:
            sys.exit(f"mutants: the lines of {name} are found {text.count(line)} times in {file}")
        (copy / file).write_text(text.replace(line, mutant))
    print(name, expected)
PYTHON

# Run the bench on each copy: caught, survived, or error when it could not run
failed=0
caught=0
total=0
while read -r name expected; do
    log="$build/$name.log"
    if RTL_DIR="$build/$name/rtl" MUST_FAIL_COPY=0 BUILD_DIR="$build/$name" bash "$here/run.sh" > "$log" 2>&1; then
        verdict=error
        grep -q '^run: PASS$' "$log" && verdict=survived
    elif grep -q '^FAIL: tb_host_link$' "$log"; then
        verdict=caught
    else
        verdict=error
    fi
    first=$(grep -m 1 '^FAIL: [0-9]' "$log" | cut -c 1-100 || true)
    if [ "$name" = design ]; then
        echo "design                       $([ "$verdict" = survived ] && echo passes || echo "fails ($verdict)")"
    else
        printf "%-28s %-8s listed %-8s %s\n" "$name" "$verdict" "$expected" "$first"
        total=$((total + 1))
        [ "$verdict" = caught ] && caught=$((caught + 1))
    fi
    if [ "$verdict" != "$expected" ]; then
        echo "FAIL: $name $verdict, listed as $expected, see $log"
        failed=$((failed + 1))
    fi
done < "$build/list.txt"

echo "mutants: $caught of $total caught"
[ "$failed" -eq 0 ] || { echo "FAIL: $failed differ from the list"; exit 1; }
echo "mutants: PASS"
