#!/usr/bin/env bash
# Weight map test: dbf_chip in Verilator, weight words at the slot edges and beyond the last slot
set -euo pipefail

# Usage: check_weight_map.sh [WORK_FOLDER [RTL_FOLDER]]. RTL_FOLDER stands in for rtl/ in
# design.json's file list, so that a changed copy of the RTL can be checked.
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m -s "${1:-$root/build/checks/weight_map}")
rtl=$(realpath -m -s "${2:-$root/rtl}")
shown=${rtl#"$root"/}
here=$root/tests/weight_map
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
core=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
pads=$kit/sg13g2_io/verilog/sg13g2_io.v
run_limit=${WEIGHT_MAP_TIMEOUT:-60}

for tool in verilator jq timeout; do
    command -v "$tool" > /dev/null || { echo "FAIL: no $tool"; exit 1; }
done
for file in "$root/design.json" "$core" "$cells" "$pads" "$root/tb/sram_models.sv" \
            "$root/scripts/scan/sg13g2_slgcp_1.v" "$here/weight_map_tb.sv"; do
    [ -s "$file" ] || { echo "FAIL: no $file"; exit 1; }
done

# Design files from design.json, taken from the RTL folder
sources=()
while read -r file; do
    case "$file" in
        rtl/*) file=$rtl/${file#rtl/} ;;
        *) file=$root/$file ;;
    esac
    [ -s "$file" ] || { echo "FAIL: no $file"; exit 1; }
    sources+=("$file")
done < <(jq -r '.files[]' "$root/design.json")
[ ${#sources[@]} -gt 0 ] || { echo "FAIL: design.json lists no files"; exit 1; }

rm -rf "$work"
mkdir -p "$work"

# Kit cell behind tx_clk
# The kit's cell file also models the clock gate on UDPs, so only this cell is taken from it.
sed -n '/^module sg13g2_inv_4 /,/^endmodule/p' "$cells" > "$work/cells.v"
grep -q "^endmodule" "$work/cells.v" || { echo "FAIL: no sg13g2_inv_4 in $cells"; exit 1; }

# Build
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-initial 0 \
    --top-module weight_map_tb --Mdir "$work/obj" \
    "$work/cells.v" "$root/scripts/scan/sg13g2_slgcp_1.v" "$root/tb/sram_models.sv" "$core" "$pads" \
    "${sources[@]}" "$here/weight_map_tb.sv" \
    > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "FAIL: the weight map testbench did not build"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# Run
log=$work/run.log
start=$(date +%s)
run_status=0
timeout "$run_limit" "$work/obj/Vweight_map_tb" +test=weight_map > "$log" 2>&1 || run_status=$?
echo "== wall time $(( $(date +%s) - start )) s"
grep -v -E "^(- |$)" "$log" || true
if [ "$run_status" = 124 ]; then
    echo "FAIL: the run timed out after $run_limit s"
    exit 1
elif [ "$run_status" != 0 ]; then
    echo "FAIL: the run exited with $run_status"
    exit 1
elif grep -q "FAIL" "$log" || ! grep -qx "BENCH PASS" "$log"; then
    echo "FAIL: weight map test on $shown"
    exit 1
fi
echo "PASS: weight map test on $shown"
