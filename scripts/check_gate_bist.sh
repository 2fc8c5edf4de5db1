#!/usr/bin/env bash
# BIST and BIST fault runs of the chip testbench on a netlist, in Verilator with cells from the kit's Liberty
set -euo pipefail

# SOURCES is the folder of design.json and tb/: the project's root unless given.
netlist=${1:?usage: check_gate_bist.sh NETLIST WORK_FOLDER [SOURCES]}
work=${2:?usage: check_gate_bist.sh NETLIST WORK_FOLDER [SOURCES]}
root=$(cd "$(dirname "$0")/.." && pwd)
src=$(realpath "${3:-$root}")
here=$root/scripts/gate_bist
netlist=$(realpath "$netlist")
work=$(realpath -m "$work")
core=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
cpus=${GATE_BIST_CPUS:-5-7}
run_limit=${GATE_BIST_TIMEOUT:-3600}

for file in "$netlist" "$core" "$src/design.json" "$src/tb/dbf_chip_tb.sv" "$src/tb/sram_models.sv" \
            "$root/scripts/scan/sg13g2_slgcp_1.v"; do
    [ -s "$file" ] || { echo "FAIL: no $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# Cells without the flop delay of the scan check. Lockup latches only feed scan inputs here, and with
# the delay Verilator runs the bench over a hundred times slower.
"$here/cell_models.sh" "$work" 0

# Runs and clock period from design.json
python3 - "$src/design.json" "$work" <<'RUNS'
import json
import sys

design = json.load(open(sys.argv[1]))
period = design["clocks"][0]["period_ns"]
for test in ("bist", "bist_fault"):
    runs = [entry for entry in design["bench"]["plusargs"] if entry.split()[0] == "+test=" + test]
    if len(runs) != 1:
        sys.exit("FAIL: design.json has %d bench runs named %s" % (len(runs), test))
    open("%s/%s.plusargs" % (sys.argv[2], test), "w").write("%s +period_ns=%g\n" % (runs[0], period))
RUNS

# Build
# Every variable starts random, as on silicon; the bench's reset sequence is written for that.
start=$(date +%s)
taskset -c "$cpus" verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-assign unique --x-initial unique \
    --top-module dbf_chip_tb --Mdir "$work/obj" \
    "$work/cells.v" "$work/pads.v" "$root/scripts/scan/sg13g2_slgcp_1.v" "$netlist" \
    "$src/tb/sram_models.sv" "$core" \
    "$here/march_monitor.sv" "$here/bist_register_watch.sv" "$here/binds.sv" "$src/tb/dbf_chip_tb.sv" \
    > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "FAIL: the testbench did not build on $netlist"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# Runs, from the repository root, where the bench finds tests/cases
cd "$root"
status=0
for test in bist bist_fault; do
    read -r -a plusargs < "$work/$test.plusargs"
    echo "== $test: ${plusargs[*]}"
    start=$(date +%s)
    run_status=0
    taskset -c "${cpus%%-*}" timeout "$run_limit" "$work/obj/Vdbf_chip_tb" "${plusargs[@]}" \
        +verilator+rand+reset+2 +verilator+seed+1 > "$work/$test.log" 2>&1 || run_status=$?
    echo "$test: wall time $(( $(date +%s) - start )) s"
    if [ "$run_status" = 124 ]; then
        echo "FAIL: $test timed out after $run_limit s"
        status=1
        continue
    fi
    grep -E "^(BENCH|SRAM fault|stuck SRAM bit|%Error|%Fatal)" "$work/$test.log" || true
    [ "$run_status" = 0 ] || { echo "FAIL: $test exited with $run_status"; status=1; }
    python3 "$here/check_bist_log.py" "$work/$test.log" "$netlist" "${plusargs[@]}" || status=1
done

[ "$status" = 0 ] || { echo "FAIL: BIST on $netlist"; exit 1; }
echo "PASS: BIST and BIST fault runs on $netlist"
