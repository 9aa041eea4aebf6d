#!/usr/bin/env bash
# Framer synthesis and timing check

set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD_DIR:-$ROOT/build/unit_fft}/synth_framer
STD_LIB=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CORE_PERIOD=${CORE_PERIOD:-8.333}
mkdir -p "$BUILD"
cd "$ROOT"

# Synthesize at the slow corner
echo "synth.sh: yosys on prx_framer, slow corner"
cat > "$BUILD/synth.ys" <<YOSYS
read_liberty -lib $STD_LIB
read_slang -D SYNTHESIS --ignore-assertions --top prx_framer rtl/prx_pkg.sv rtl/prx_clock_gate.sv rtl/prx_framer.sv
hierarchy -check -top prx_framer
synth -top prx_framer -flatten
rename -wire t:*DFF*
dfflibmap -liberty $STD_LIB -dont_use sg13g2_dfrbp_2
abc -liberty $STD_LIB -dont_use sg13g2_slgcp_1 -dont_use sg13g2_lgcp_1 -D 8333
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
tee -o $BUILD/stat.txt stat -liberty $STD_LIB
check -assert -mapped
write_verilog -noattr -noexpr $BUILD/prx_framer.v
YOSYS
yosys -q -l "$BUILD/yosys.log" -s "$BUILD/synth.ys"
grep -E "cells$|Chip area|sg13g2_slgcp" "$BUILD/stat.txt" | sed 's/^ */synth.sh: /'

# Time the netlist at the slow corner without wires
echo "synth.sh: OpenSTA, $CORE_PERIOD ns, no wire load"
cat > "$BUILD/timing.tcl" <<STA
read_liberty $STD_LIB
read_verilog $BUILD/prx_framer.v
link_design prx_framer
create_clock -name core_clk -period $CORE_PERIOD [get_ports clk]
set_clock_uncertainty 0.25 [get_clocks core_clk]
set_input_delay 2.0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 2.0 -clock core_clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.01 [all_outputs]
report_checks -path_delay max -group_path_count 5 -format full -digits 2
report_worst_slack -max
report_tns
STA
sta -no_init -exit "$BUILD/timing.tcl" > "$BUILD/timing.txt" 2>&1
if ! grep -q "^worst slack max" "$BUILD/timing.txt"; then
    tail -n 20 "$BUILD/timing.txt"
    echo "synth.sh: FAIL: no slack reported"
    exit 1
fi
grep -E "^(worst slack|tns)" "$BUILD/timing.txt" | sed 's/^/synth.sh: /'
if awk '/^worst slack max/ && $4 < 0 {found = 1} END {exit !found}' "$BUILD/timing.txt"; then
    echo "synth.sh: FAIL: misses timing"
    exit 1
fi
echo "synth.sh: PASS"
