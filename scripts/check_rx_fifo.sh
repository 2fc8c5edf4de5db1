#!/usr/bin/env bash
# Receive FIFO test: rx_fifo alone in Icarus, with skew on the Gray pointer bits
set -euo pipefail

# Usage: check_rx_fifo.sh [WORK_FOLDER [RTL_FOLDER]]. RTL_FOLDER stands in for rtl/, so that a
# changed copy of the RTL can be checked.
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m -s "${1:-$root/build/checks/rx_fifo}")
rtl=$(realpath -m -s "${2:-$root/rtl}")
shown=${rtl#"$root"/}
here=$root/tests/rx_fifo
run_limit=${RX_FIFO_TIMEOUT:-60}

for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || { echo "FAIL: no $tool"; exit 1; }
done
sources=("$rtl/rx_fifo.sv" "$rtl/sync_2ff.sv" "$rtl/clock_gate.sv" "$root/scripts/scan/sg13g2_slgcp_1.v")
for file in "${sources[@]}" "$here/rx_fifo_tb.sv"; do
    [ -s "$file" ] || { echo "FAIL: no $file"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"

# Build
# Icarus reports a construct that it cannot model as "sorry" and may still build, so that
# counts as a failed build too.
iverilog -g2012 -s rx_fifo_tb -o "$work/rx_fifo_tb.vvp" "$here/rx_fifo_tb.sv" "${sources[@]}" \
    > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "FAIL: the rx_fifo testbench did not build"; exit 1; }
if grep -qi "sorry" "$work/build.log"; then
    grep -i "sorry" "$work/build.log" | head -5
    echo "FAIL: Icarus cannot model part of the rx_fifo testbench"
    exit 1
fi

# Run
log=$work/run.log
start=$(date +%s)
run_status=0
timeout "$run_limit" vvp -n "$work/rx_fifo_tb.vvp" > "$log" 2>&1 || run_status=$?
echo "== $shown/rx_fifo.sv, wall time $(( $(date +%s) - start )) s"
grep -v -E '^(- |RX FIFO PASS$|.*\$finish called)' "$log" || true
if [ "$run_status" = 124 ]; then
    echo "FAIL: the run timed out after $run_limit s"
    exit 1
elif [ "$run_status" != 0 ]; then
    echo "FAIL: the run exited with $run_status"
    exit 1
elif grep -q "FAIL" "$log" || ! grep -qx "RX FIFO PASS" "$log"; then
    echo "FAIL: rx_fifo test on $shown"
    exit 1
fi
echo "RX FIFO PASS"
