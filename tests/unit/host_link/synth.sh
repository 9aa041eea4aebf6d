#!/usr/bin/env bash
# Host link and register synthesis and timing check

set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD_DIR:-$ROOT/build/unit_link}/synth
CORE_PERIOD=${CORE_PERIOD:-8.333}
STD_LIB=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$BUILD"
cd "$ROOT"

# Let ABC buffer and size for the load, as the chip flow does
cat > "$BUILD/abc.constr" <<CONSTR
set_driving_cell sg13g2_buf_4
set_load 6.0
CONSTR
sed 's/{D}/8333/g' flow/abc_delay.script > "$BUILD/abc.script"

SOURCES="rtl/prx_pkg.sv rtl/prx_sync.sv rtl/prx_clock_gate.sv rtl/prx_async_fifo.sv rtl/prx_host_tx_reader.sv rtl/prx_host_tx_reply.sv
rtl/prx_host_tx_builder.sv rtl/prx_host_tx_serializer.sv rtl/prx_host_tx.sv rtl/prx_host_rx_deserializer.sv
rtl/prx_host_rx_decoder.sv rtl/prx_host_rx.sv rtl/prx_registers.sv"
SOURCES=$(echo $SOURCES)

# Map one top at the slow corner; extra arguments set parameters
synthesize() {
    local top=$1 name=$2
    shift 2
    echo "synth.sh: yosys on $name, slow corner"
    cat > "$BUILD/$name.ys" <<YOSYS
read_liberty -lib $STD_LIB
read_slang -D SYNTHESIS --ignore-assertions --top $top $* $SOURCES
hierarchy -check -top $top
synth -top $top -flatten
rename -wire t:*DFF*
dfflibmap -liberty $STD_LIB -dont_use sg13g2_dfrbp_2
abc -script $BUILD/abc.script -constr $BUILD/abc.constr -liberty $STD_LIB -dont_use sg13g2_slgcp_1 -dont_use sg13g2_lgcp_1 -D 8333
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
tee -o $BUILD/$name.stat stat -liberty $STD_LIB
check -assert -mapped
write_verilog -noattr -noexpr $BUILD/$name.v
YOSYS
    yosys -q -l "$BUILD/$name.log" -s "$BUILD/$name.ys"
    local cells buffers flops
    cells=$(awk '$NF == "cells" {print $1}' "$BUILD/$name.stat" | head -1)
    buffers=$(awk '$NF ~ /^sg13g2_(buf_[0-9]+|tiehi|tielo)$/ {s += $1} END {print s + 0}' "$BUILD/$name.stat")
    flops=$(awk '$NF ~ /^sg13g2_s?df/ {s += $1} END {print s + 0}' "$BUILD/$name.stat")
    if [ -z "$cells" ]; then
        echo "synth.sh: FAIL: no cell count for $name"
        exit 1
    fi
    echo "$name,$cells,$buffers,$flops" >> "$BUILD/cells.csv"
    echo "synth.sh: $name $cells cells, $((cells - buffers)) without buffers and ties, $flops flip-flops"
}

echo "unit,cells,buffers_ties,flops" > "$BUILD/cells.csv"
synthesize prx_host_tx prx_host_tx
synthesize prx_host_rx prx_host_rx
synthesize prx_registers prx_registers
synthesize prx_async_fifo fifo_17x32 -G WIDTH=17 -G ADDR_BITS=5
synthesize prx_async_fifo fifo_32x16 -G WIDTH=32 -G ADDR_BITS=4

# Time each unit without wires, the clocks of the link asynchronous to each other
time_unit() {
    local name=$1 clocks=$2
    echo "synth.sh: OpenSTA on $name, no wire load"
    cat > "$BUILD/$name.sta.tcl" <<STA
read_liberty $STD_LIB
read_verilog $BUILD/$name.v
link_design $name
$clocks
set inputs [all_inputs]
foreach clock_port {clk core_clk host_clk} {
    set port [get_ports -quiet \$clock_port]
    if {[llength \$port]} { set inputs [delete_from_list \$inputs \$port] }
}
set_input_delay 2.0 -clock core_clk \$inputs
set_output_delay 2.0 -clock core_clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 \$inputs
set_load 0.01 [all_outputs]
report_checks -path_delay max -group_path_count 3 -format full -digits 2
report_worst_slack -max
report_tns
STA
    sta -no_init -exit "$BUILD/$name.sta.tcl" > "$BUILD/$name.timing" 2>&1
    if ! grep -q "^worst slack" "$BUILD/$name.timing"; then
        echo "synth.sh: FAIL: no timing result for $name"
        exit 1
    fi
    grep -E "^(worst slack|tns)" "$BUILD/$name.timing" | sed "s/^/synth.sh: $name /"
    if awk '/^worst slack max/ && $4 < 0 {found = 1} END {exit !found}' "$BUILD/$name.timing"; then
        echo "synth.sh: FAIL: $name misses timing"
        status=1
    fi
}

status=0

LINK_CLOCKS="create_clock -name core_clk -period $CORE_PERIOD [get_ports core_clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]
set_clock_groups -asynchronous -group core_clk -group host_clk
set_clock_uncertainty 0.25 [all_clocks]"
time_unit prx_host_tx "$LINK_CLOCKS"
time_unit prx_host_rx "$LINK_CLOCKS"
time_unit prx_registers "create_clock -name core_clk -period $CORE_PERIOD [get_ports clk]
set_clock_uncertainty 0.25 [all_clocks]"
if [ "$status" -ne 0 ]; then
    echo "synth.sh: FAIL"
    exit 1
fi
echo "synth.sh: PASS"
