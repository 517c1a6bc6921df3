#!/usr/bin/env bash
# KNOTS build check
set -uo pipefail

rtl_dir=${1:-rtl}
out_dir=${2:-build/checks/param}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_macros="RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist"

fail() {
    echo "param-check: FAIL: $*"
    exit 1
}

# Check the tools and inputs
for tool in verilator yosys; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
top=$rtl_dir/monreale_dmc.sv
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
libs=("$cell_lib")
for macro in $sram_macros; do
    models+=("$kit/sg13g2_sram/verilog/$macro.v")
    libs+=("$kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
done
for file in "$top" "${models[@]}" "${libs[@]}"; do
    [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$out_dir"
sources=("$rtl_dir"/*.sv)

# Take every accepted value but the default
default=$(sed -n 's/^ *parameter int KNOTS *= *\([0-9]*\).*/\1/p' "$top")
[ -n "$default" ] || fail "no KNOTS default found in $top"
values=()
for value in 3 4 5; do
    [ "$value" = "$default" ] || values+=("$value")
done
echo "param-check: default KNOTS = $default, building KNOTS = ${values[*]}"

# Keep the kit's own models out of the lint
printf '`verilator_config\nlint_off -file "%s/*"\n' "$kit" > "$out_dir/kit.vlt"

# Each reset pin clears its port's valid and control output registers at RESET_B and
# is sampled as data by its synchronizer (doc/plan.rst, Resets), so SYNCASYNCNET is
# waived for these two pins at the top level and nowhere else.
for pin in rst_n s_axil_aresetn; do
    printf 'lint_off -rule SYNCASYNCNET -file "*/monreale_dmc.sv" -match "*: '"'"'%s'"'"'"\n' "$pin"
done >> "$out_dir/kit.vlt"

status=0
summary=()
for knots in "${values[@]}"; do
    log=$out_dir/lint_$knots.log
    echo "param-check: KNOTS = $knots, Verilator lint"
    # The kit's models bring specify blocks and a timescale that the RTL lacks.
    verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DFUNCTIONAL \
        --top-module monreale_dmc -GKNOTS="$knots" \
        "$out_dir/kit.vlt" "${models[@]}" "${sources[@]}" > "$log" 2>&1
    lint_status=$?
    if [ $lint_status -ne 0 ] || grep -q '^%\(Error\|Warning\)' "$log"; then
        grep -m 10 '^%\(Error\|Warning\)' "$log"
        echo "param-check: KNOTS = $knots fails lint (log $log)"
        status=1
        summary+=("$(printf '%-6s %-6s %8s %8s %12s' "$knots" lint - - -)")
        continue
    fi

    # Synthesize and map to the kit's cells
    script=$out_dir/synth_$knots.ys
    log=$out_dir/synth_$knots.log
    {
        for lib in "${libs[@]}"; do
            echo "read_liberty -lib $lib"
        done
        echo "read_slang -G KNOTS=$knots --top monreale_dmc ${sources[*]}"
        echo "hierarchy -check -top monreale_dmc"
        echo "synth -top monreale_dmc -flatten"
        echo "dfflibmap -liberty $cell_lib"
        echo "abc -liberty $cell_lib"
        echo "opt_clean"
        echo "tee -o $out_dir/stat_$knots.txt stat -liberty $cell_lib"
    } > "$script"
    echo "param-check: KNOTS = $knots, Yosys synthesis"
    timeout 1200 yosys -q -l "$log" "$script" > /dev/null 2>&1
    synth_status=$?
    if [ $synth_status -ne 0 ] || ! grep -q 'Build succeeded: 0 errors, 0 warnings' "$log"; then
        grep -m 10 -i 'error\|warning' "$log"
        echo "param-check: KNOTS = $knots fails synthesis with status $synth_status (log $log)"
        status=1
        summary+=("$(printf '%-6s %-6s %8s %8s %12s' "$knots" synth - - -)")
        continue
    fi

    # Read the figures
    stat=$out_dir/stat_$knots.txt
    cells=$(awk '$NF == "cells" && $1 ~ /^[0-9]+$/ { value = $1 } END { print value }' "$stat")
    flops=$(awk '$NF ~ /^sg13g2_(s?df|sdf)/ { total += $1 } END { print total + 0 }' "$stat")
    area=$(awk '/Chip area for module/ { print $NF }' "$stat")
    macros=$(awk '$NF ~ /^RM_IHPSG13_/ { total += $1 } END { print total + 0 }' "$stat")
    generic=$(awk '$NF ~ /^\$/ { total += $1 } END { print total + 0 }' "$stat")
    if [ -z "$cells" ] || [ -z "$area" ]; then
        echo "param-check: KNOTS = $knots, no cell count in $stat"
        status=1
        continue
    fi
    result=ok
    if [ "$macros" -ne 6 ] || [ "$generic" -ne 0 ]; then
        echo "param-check: KNOTS = $knots maps to $macros macros and $generic unmapped cells"
        result=map
        status=1
    fi
    echo "param-check: KNOTS = $knots gives $cells cells ($flops flip-flops, $macros macros), $(printf "%.0f" "$area") um2 of cells"
    summary+=("$(printf '%-6s %-6s %8s %8s %12.0f' "$knots" "$result" "$cells" "$flops" "$area")")
done

# Report
echo
printf '%-6s %-6s %8s %8s %12s\n' KNOTS result cells flops "area um2"
printf '%s\n' "${summary[@]}"
echo
if [ $status -ne 0 ]; then
    fail "a KNOTS value does not build"
fi
echo "param-check: PASS"
