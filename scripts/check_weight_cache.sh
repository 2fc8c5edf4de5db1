#!/usr/bin/env bash
# Weight cache test: the weight store against release 1.2's on random traffic, in Verilator
set -euo pipefail

# Usage: check_weight_cache.sh [WORK_FOLDER [RTL_FOLDER]]. RTL_FOLDER stands in for rtl/ in
# design.json's file list, so that a changed copy of the RTL can be checked.
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${1:-$root/build/checks/weight_cache}")
rtl=$(realpath -m "${2:-$root/rtl}")
here=$root/tests/weight_cache
core=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
seeds=(1 2 3)
cycles=2000000
run_limit=${WEIGHT_CACHE_TIMEOUT:-120}

for tool in verilator jq timeout; do
    command -v "$tool" > /dev/null || { echo "FAIL: no $tool"; exit 1; }
done
for file in "$root/design.json" "$core" "$root/tb/sram_models.sv" "$root/scripts/scan/sg13g2_slgcp_1.v" \
            "$here/weight_store_reference.sv" "$here/weight_cache_tb.sv"; do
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

# Build
# Every variable starts at zero. Random starts would differ between the two stores in the macros'
# contents and output registers, which no reset clears.
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-initial 0 \
    --top-module weight_cache_tb --Mdir "$work/obj" \
    "$root/scripts/scan/sg13g2_slgcp_1.v" "$root/tb/sram_models.sv" "$core" \
    "${sources[@]}" "$here/weight_store_reference.sv" "$here/weight_cache_tb.sv" \
    > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "FAIL: the weight cache testbench did not build"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# Runs
status=0
for seed in "${seeds[@]}"; do
    log=$work/seed$seed.log
    start=$(date +%s)
    run_status=0
    timeout "$run_limit" "$work/obj/Vweight_cache_tb" +seed="$seed" +cycles="$cycles" > "$log" 2>&1 \
        || run_status=$?
    echo "== seed $seed: $cycles cycles, wall time $(( $(date +%s) - start )) s"
    grep -v -E "^(- |$)" "$log" || true
    if [ "$run_status" = 124 ]; then
        echo "FAIL: seed $seed timed out after $run_limit s"
        status=1
    elif [ "$run_status" != 0 ]; then
        echo "FAIL: seed $seed exited with $run_status"
        status=1
    elif grep -q "FAIL" "$log" || ! grep -qx "WEIGHT CACHE PASS" "$log"; then
        echo "FAIL: seed $seed did not pass"
        status=1
    fi
done

[ "$status" = 0 ] || { echo "FAIL: weight cache test on $rtl"; exit 1; }
echo "PASS: weight cache test on $rtl, seeds ${seeds[*]}"
