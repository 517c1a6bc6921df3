#!/usr/bin/env bash
# Scan capture simulation
set -uo pipefail

input=${1:-}
chain_file=${2:-}
reference=${3:-}
out_dir=${4:-build/scan/capture}
report=${5:-}
threads=${SCAN_THREADS:-4}
patterns=${SCAN_CAPTURE_PATTERNS:-16}
seed=${SCAN_CAPTURE_SEED:-1}
read -r -a eco_scripts <<< "${SCAN_CAPTURE_ECO:-}"
simulation_limit=${SCAN_CAPTURE_TIMEOUT:-600}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)
bench=tests/scan/monreale_dmc_capture_tb.sv
pins=tests/scan/capture_pins.svh
clock_gates=tests/scan/clock_gates.v
netlist_writer=scripts/sim_netlist.tcl
reference_bench=tests/scan/monreale_dmc_capture_ref_tb.sv
helper=tests/scan/capture_check.py
start=$SECONDS

fail() {
    echo "scan-capture: FAIL: $*"
    exit 1
}

# Check the tools and inputs
for tool in yosys verilator python3 timeout sha256sum; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "$input" ] && [ -n "$chain_file" ] && [ -n "$reference" ] || \
    fail "usage: $0 DATABASE_OR_NETLIST CHAIN_FILE REFERENCE_NETLIST [OUT_DIR [REPORT]]"
for file in "$input" "$chain_file" "$reference" "$cell_lib" "${sram_models[@]}" "$bench" "$reference_bench" "$helper" "$pins" "$clock_gates" "$netlist_writer" \
    "${eco_scripts[@]}"; do
    [ -s "$file" ] || fail "missing file $file"
done
[[ $patterns =~ ^[0-9]+$ ]] && [ "$patterns" -ge 4 ] || fail "SCAN_CAPTURE_PATTERNS is $patterns, at least 4 are needed"
[[ $threads =~ ^[0-9]+$ ]] && [ "$threads" -ge 1 ] || fail "SCAN_THREADS is $threads"
mkdir -p "$out_dir"
rm -rf "$out_dir/models" "$out_dir/dut" "$out_dir/reference"
rm -f "$out_dir"/*.log "$out_dir"/*.hex "$out_dir"/*.txt "$out_dir"/*.json "$out_dir"/*.args "$out_dir/reference.v"
mkdir -p "$out_dir/models"

# Write the netlist from a database
netlist=$input
if [[ $input == *.odb ]]; then
    command -v openroad >/dev/null || fail "missing tool openroad"
    netlist=$out_dir/monreale_dmc.v
    echo "scan-capture: writing $netlist from $input"
    SIM_NETLIST_LABEL=scan-capture SIM_NETLIST_DB=$input SIM_NETLIST_OUT=$netlist \
        openroad -no_init -no_splash -threads "$threads" -exit "$netlist_writer" > "$out_dir/write_netlist.log" 2>&1
    status=$?
    grep '^scan-capture' "$out_dir/write_netlist.log"
    if [ $status -ne 0 ] || [ ! -s "$netlist" ]; then
        tail -n 5 "$out_dir/write_netlist.log"
        fail "openroad could not write the netlist (log $out_dir/write_netlist.log)"
    fi
fi

# Generate the cell models
# read_liberty leaves out the clock gates, whose function is a statetable, so
# tests/scan/clock_gates.v models them. The SRAMs use the kit's behavioural model
# where it lies.
echo "scan-capture: generating cell models from $(basename "$cell_lib")"
models=$out_dir/models
yosys -q -l "$models/yosys.log" -p "read_liberty -overwrite -ignore_miss_func $cell_lib; write_verilog -noattr $models/cells.v" \
    > /dev/null 2>&1 || fail "yosys could not read $cell_lib (log $models/yosys.log)"
cell_models=("$models/cells.v" "$clock_gates" "${sram_models[@]}")

# Map the chains onto the reference and draw the patterns
echo "scan-capture: mapping $chain_file onto $reference, $patterns patterns from seed $seed"
eco_arguments=()
for script in "${eco_scripts[@]}"; do
    eco_arguments+=(--eco "$script")
done
python3 "$helper" prepare --chains "$chain_file" --reference "$reference" --netlist "$netlist" \
    "${eco_arguments[@]}" --patterns "$patterns" --seed "$seed" \
    --reference-out "$out_dir/reference.v" --load-out "$out_dir/load.hex" --capture-out "$out_dir/capture.hex" \
    --map-out "$out_dir/chain_map.txt" --plusargs-out "$out_dir/stimulus.args" --setup-out "$out_dir/setup.json" \
    | tee "$out_dir/prepare.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the stimulus could not be made"

# Compile both simulations side by side
# Every variable and SRAM word starts at 0 (--x-initial 0), in both simulations alike.
echo "scan-capture: compiling with $(verilator --version), $threads threads"
compile_start=$SECONDS
jobs_each=$(( threads > 1 ? threads / 2 : 1 ))
verilator_flags=(--binary --timing -j "$jobs_each" -O3 --x-assign 0 --x-initial 0 -DFUNCTIONAL -Itests/scan
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -CFLAGS -O1)
compile() {
    local name=$1 top=$2
    shift 2
    timeout 1800 verilator "${verilator_flags[@]}" --top-module "$top" --Mdir "$out_dir/$name" -o "$top" "$@" \
        > "$out_dir/compile_$name.log" 2>&1
}
if [ "$threads" -gt 1 ]; then
    compile dut monreale_dmc_capture_tb "${cell_models[@]}" "$netlist" "$bench" &
    dut_job=$!
    compile reference monreale_dmc_capture_ref_tb "$reference_bench" "${cell_models[@]}" "$out_dir/reference.v"
    reference_status=$?
    wait $dut_job
    dut_status=$?
else
    compile dut monreale_dmc_capture_tb "${cell_models[@]}" "$netlist" "$bench"
    dut_status=$?
    compile reference monreale_dmc_capture_ref_tb "$reference_bench" "${cell_models[@]}" "$out_dir/reference.v"
    reference_status=$?
fi
for name in dut reference; do
    status_name=${name}_status
    if [ "${!status_name}" -ne 0 ]; then
        grep -m 10 '%Error' "$out_dir/compile_$name.log"
        fail "verilator stopped with status ${!status_name} on the $name (log $out_dir/compile_$name.log)"
    fi
done
compile_time=$((SECONDS - compile_start))
echo "scan-capture: compiled in $compile_time s"

# Simulate the released netlist and the reference
# The reference also runs once without replaying the load to its SRAMs, which counts the
# captured values that depend on that history.
echo "scan-capture: simulating"
simulate_start=$SECONDS
read -r -a stimulus < "$out_dir/stimulus.args"
timeout "$simulation_limit" "$out_dir/dut/monreale_dmc_capture_tb" "${stimulus[@]}" \
    +load="$out_dir/load.hex" +capture="$out_dir/capture.hex" \
    +unload="$out_dir/unload.hex" +outputs="$out_dir/outputs.hex" > "$out_dir/sim_dut.log" 2>&1 &
dut_job=$!
timeout "$simulation_limit" "$out_dir/reference/monreale_dmc_capture_ref_tb" "${stimulus[@]}" +replay=0 \
    +load="$out_dir/load.hex" +capture="$out_dir/capture.hex" +map="$out_dir/chain_map.txt" \
    +state="$out_dir/without_history.txt" +outputs="$out_dir/without_history_outputs.hex" \
    > "$out_dir/sim_without_history.log" 2>&1 &
history_job=$!
timeout "$simulation_limit" "$out_dir/reference/monreale_dmc_capture_ref_tb" "${stimulus[@]}" \
    +load="$out_dir/load.hex" +capture="$out_dir/capture.hex" +map="$out_dir/chain_map.txt" \
    +state="$out_dir/expected.txt" +outputs="$out_dir/expected_outputs.hex" > "$out_dir/sim_reference.log" 2>&1
reference_status=$?
wait $dut_job
dut_status=$?
wait $history_job
history_status=$?
grep -h '^scan-capture' "$out_dir/sim_dut.log" "$out_dir/sim_reference.log" "$out_dir/sim_without_history.log"
simulate_time=$((SECONDS - simulate_start))
echo "scan-capture: simulated in $simulate_time s"
for run in dut:dut reference:reference history:without_history; do
    status_name=${run%%:*}_status
    log=$out_dir/sim_${run#*:}.log
    if [ "${!status_name}" -ne 0 ] || grep -q 'scan-capture: FAIL' "$log"; then
        fail "simulation ended with status ${!status_name} (log $log)"
    fi
done

# Compare every flip-flop and the strobed outputs
python3 "$helper" compare --setup "$out_dir/setup.json" --load "$out_dir/load.hex" --unload "$out_dir/unload.hex" \
    --outputs "$out_dir/outputs.hex" --expected "$out_dir/expected.txt" \
    --expected-outputs "$out_dir/expected_outputs.hex" --without-history "$out_dir/without_history.txt" \
    --table "$out_dir/table.txt" | tee "$out_dir/compare.log"
compare_status=${PIPESTATUS[0]}
[ -s "$out_dir/table.txt" ] || fail "no comparison table was written"
total_time=$((SECONDS - start))
verdict="SCAN CAPTURE PASS"
[ "$compare_status" -eq 0 ] || verdict="SCAN CAPTURE FAIL"

# Write the report
if [ -n "$report" ]; then
    mkdir -p "$(dirname "$report")"
    {
        echo "# Generated by make scan-capture (scripts/scan_capture.sh)"
        echo "# netlist    $input sha256 $(sha256sum < "$input" | cut -c1-64)"
        echo "# chains     $chain_file sha256 $(sha256sum < "$chain_file" | cut -c1-64)"
        echo "# reference  $reference sha256 $(sha256sum < "$reference" | cut -c1-64)"
        [ ${#eco_scripts[@]} -gt 0 ] && echo "# ECO        ${eco_scripts[*]}"
        echo "# $(verilator --version), cells from $(basename "$cell_lib"), SRAMs from the kit's functional models"
        echo
        echo "$patterns patterns from seed $seed, each loaded, captured once and unloaded as the next one loads."
        echo "test_mode is 1 throughout and both clock pins pulse together every 40 ns. Every flip-flop and"
        echo "SRAM word starts at 0 in both simulations (Verilator --x-initial 0). Data inputs are held at 0"
        echo "in load and unload and drawn at random in each capture cycle."
        echo
        echo "The expected state comes from the reference netlist in a simulation of its own. For every load"
        echo "cycle its flip-flops are set to the chain state of that cycle and clocked, so that its SRAMs"
        echo "see the same load. They are then set to the loaded state and clocked once with the capture"
        echo "inputs. \"Set by SRAM history\" counts the flip-flops whose expected value changes when the"
        echo "reference leaves that replay out."
        echo
        grep -E '^scan-capture: (spare|.* matched to|.* in the reference$|[0-9]+ chain flip-flops map)' "$out_dir/prepare.log" | \
            sed 's/^scan-capture: //'
        grep -E '^scan-capture: pattern [0-9]+: (rst_n 0|.*aresetn 0)' "$out_dir/prepare.log" | \
            sed 's/^scan-capture: //'
        echo "Every other pattern holds both resets high in its capture cycle."
        echo
        cat "$out_dir/table.txt"
        echo
        echo "times: compile $compile_time s (both, side by side, $threads threads), simulate $simulate_time s, $total_time s in all"
        echo "$verdict"
    } > "$report" || fail "could not write $report"
    echo "scan-capture: wrote $report"
fi

echo "scan-capture: compiled in $compile_time s, simulated in $simulate_time s, $total_time s in all"
[ "$compare_status" -eq 0 ] || fail "the captured state differs from the reference (table $out_dir/table.txt)"
echo "$verdict"
