#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

input=${1:-}
out_dir=${2:-build/scan/shift}
threads=${SCAN_THREADS:-2}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_libs=(
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
)
bench=tests/scan/monreale_dmc_scan_tb.sv
tracer=tests/scan/scan_trace.py
clock_gates=tests/scan/clock_gates.v
netlist_writer=scripts/sim_netlist.tcl
start=$SECONDS

fail() {
    echo "scan-shift: FAIL: $*"
    exit 1
}

# Check the tools and inputs
for tool in yosys verilator python3 make; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "$input" ] || fail "no netlist or database given"
[ -s "$input" ] || fail "missing netlist or database $input"
for file in "$cell_lib" "${sram_libs[@]}" "$bench" "$tracer" "$clock_gates" "$netlist_writer"; do
    [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$out_dir"
rm -rf "$out_dir/obj" "$out_dir/models"
rm -f "$out_dir"/{chains.args,chains.txt,compile.log,sim.log}

# Write the netlist from a database
netlist=$input
if [[ $input == *.odb ]]; then
    command -v openroad >/dev/null || fail "missing tool openroad"
    netlist=$out_dir/monreale_dmc.v
    echo "scan-shift: writing $netlist from $input"
    SIM_NETLIST_LABEL=scan-shift SIM_NETLIST_DB=$input SIM_NETLIST_OUT=$netlist \
        openroad -no_init -no_splash -threads "$threads" -exit "$netlist_writer" > "$out_dir/write_netlist.log" 2>&1
    status=$?
    grep '^scan-shift' "$out_dir/write_netlist.log"
    if [ $status -ne 0 ] || [ ! -s "$netlist" ]; then
        tail -n 5 "$out_dir/write_netlist.log"
        fail "openroad could not write the netlist (log $out_dir/write_netlist.log)"
    fi
fi

# Generate the cell models
# read_liberty leaves out the clock gates, whose function is a statetable,
# so tests/scan/clock_gates.v models them. The SRAMs are not on any chain and
# get empty models with their outputs low.
echo "scan-shift: generating cell models from $(basename "$cell_lib")"
models=$out_dir/models
mkdir -p "$models"
yosys -q -l "$models/yosys.log" -p "read_liberty -overwrite -ignore_miss_func $cell_lib; write_verilog -noattr $models/cells.v" \
    > /dev/null 2>&1 || fail "yosys could not read $cell_lib (log $models/yosys.log)"
yosys -q -p "$(printf 'read_liberty -lib %s; ' "${sram_libs[@]}") write_verilog -noattr -blackboxes $models/sram_ports.v" \
    > "$models/yosys_sram.log" 2>&1 || fail "yosys could not read the SRAM Liberty (log $models/yosys_sram.log)"
sed "s/^endmodule/  assign A_DOUT = '0;\nendmodule/" "$models/sram_ports.v" > "$models/sram.v"
cell_models=("$models/cells.v" "$clock_gates" "$models/sram.v")

# Trace the chains in the netlist
echo "scan-shift: tracing the chains in $netlist"
python3 "$tracer" --netlist "$netlist" --cells "${cell_models[@]}" \
    --plusargs "$out_dir/chains.args" --report "$out_dir/chains.txt"
trace_status=$?
if [ ! -s "$out_dir/chains.args" ]; then
    fail "the chains could not be traced"
fi

# Compile
echo "scan-shift: compiling with $(verilator --version)"
compile_start=$SECONDS
verilator --binary --timing -j "$threads" -O3 --x-assign fast --x-initial fast \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module monreale_dmc_scan_tb --Mdir "$out_dir/obj" -o scan_tb \
    -CFLAGS -O1 \
    "${cell_models[@]}" "$netlist" "$bench" > "$out_dir/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out_dir/obj/scan_tb" ]; then
    grep -m 10 '%Error' "$out_dir/compile.log"
    fail "verilator stopped with status $status (log $out_dir/compile.log)"
fi
echo "scan-shift: compiled in $((SECONDS - compile_start)) s"

# Simulate
echo "scan-shift: simulating"
simulate_start=$SECONDS
timeout 600 "$out_dir/obj/scan_tb" $(cat "$out_dir/chains.args") > "$out_dir/sim.log" 2>&1
status=$?
grep -E '^(scan-shift|SCAN)' "$out_dir/sim.log"
echo "scan-shift: simulated in $((SECONDS - simulate_start)) s, $((SECONDS - start)) s in all"
if [ $status -ne 0 ]; then
    fail "simulation ended with status $status (log $out_dir/sim.log)"
fi
if ! grep -q '^SCAN SHIFT PASS' "$out_dir/sim.log"; then
    fail "the chains do not shift (log $out_dir/sim.log)"
fi
if [ $trace_status -ne 0 ]; then
    fail "the chains shift, but the netlist trace failed ($out_dir/chains.txt)"
fi
echo "scan-shift: PASS"
