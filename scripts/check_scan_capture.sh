#!/usr/bin/env bash
# Scan capture simulation of a netlist in Verilator: random loads, one tester clock pulse each, checked unloads
set -euo pipefail
trap 'echo "FAIL: scan capture check stopped at line $LINENO"' ERR

netlist=${1:?usage: check_scan_capture.sh NETLIST CHAIN_FILE WORK_FOLDER}
chains=${2:?usage: check_scan_capture.sh NETLIST CHAIN_FILE WORK_FOLDER}
work=${3:?usage: check_scan_capture.sh NETLIST CHAIN_FILE WORK_FOLDER}
here=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
fault=${SCAN_CAPTURE_FAULT:-}
seeds=${SCAN_CAPTURE_SEEDS:-1 2}
more_seeds=${SCAN_CAPTURE_MORE_SEEDS:-16}
run_limit=${SCAN_CAPTURE_TIMEOUT:-1800}

for file in "$netlist" "$chains" "$here/scan/scan_capture_tb.sv" "$here/scan/capture_tables.py" \
            "$here/scan/sg13g2_slgcp_1.v" "$here/gate_bist/cell_models.sh"; do
    [ -s "$file" ] || { echo "FAIL: no $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# Cell models, with the scan shift check's 10 ps on flop and latch outputs
"$here/gate_bist/cell_models.sh" "$work" 0.01
yosys -q -p "read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib;
             read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib;
             write_verilog -noattr -blackboxes $work/macros.v"
[ "$(grep -c '^module RM_IHPSG13_' "$work/macros.v")" = 2 ] || { echo "FAIL: no macro models"; exit 1; }

# Planted faults, to see the check fail: gate_sce ties one clock gate's test enable low in a copy of
# the netlist (SCAN_CAPTURE_GATE, else the first gate), scan_en_high leaves scan_en high through
# every capture pulse, and scan_en_rising moves its window behind the rising clock edge.
plusargs=()
case "$fault" in
    "") ;;
    gate_sce)
        python3 - "$netlist" "$work/netlist.v" "${SCAN_CAPTURE_GATE:-}" <<'PLANT'
import re
import sys

text = open(sys.argv[1]).read()
for gate in re.finditer(r"sg13g2_slgcp_1 (\\\S+ |\w+)\s*\(([^;]*)\);", text):
    if sys.argv[3] in ("", gate.group(1).strip().lstrip("\\")):
        pins = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", gate.group(2))
        open(sys.argv[2], "w").write(text[:gate.start(2)] + pins + text[gate.end(2):])
        print("planted: SCE of clock gate %s tied low" % gate.group(1).strip())
        break
else:
    sys.exit("FAIL: no clock gate " + sys.argv[3])
PLANT
        netlist=$work/netlist.v
        ;;
    scan_en_high | scan_en_rising)
        plusargs+=(+"$fault")
        ;;
    *)
        echo "FAIL: unknown SCAN_CAPTURE_FAULT $fault (gate_sce, scan_en_high or scan_en_rising)"
        exit 1
        ;;
esac

# Flop tables and probes from the netlist and the chain file
python3 "$here/scan/capture_tables.py" "$netlist" "$chains" "$work"

# Testbench build
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --top-module scan_capture_tb -I"$work" --Mdir "$work/obj" \
    "$work/cells.v" "$work/macros.v" "$here/scan/sg13g2_slgcp_1.v" "$work/pads.v" \
    "$netlist" "$here/scan/scan_capture_tb.sv" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "FAIL: the scan capture testbench did not build"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# Run and judge one seed
status=0
edge_covered=0
judge_seed() {
    local seed=$1
    local log=$work/run_seed$seed.log
    local start run_status result compared unknown wrong load sparse changed captures clock
    start=$(date +%s)
    run_status=0
    timeout "$run_limit" "$work/obj/Vscan_capture_tb" +seed="$seed" "${plusargs[@]}" > "$log" 2>&1 || run_status=$?
    grep -v "^- " "$log" || true
    echo "seed $seed ran in $(( $(date +%s) - start )) s"

    [ "$run_status" != 124 ] || { echo "FAIL: seed $seed, the scan capture run timed out after $run_limit s"; status=1; return; }
    grep -qE "^seed $seed, [0-9]+ captures$" "$log" \
        || { echo "FAIL: seed $seed not taken by the scan capture run (exit $run_status)"; status=1; return; }
    result=$(grep -E "^result: [0-9]+ bits compared, [0-9]+ unknown, [0-9]+ wrong$" "$log") \
        || { echo "FAIL: seed $seed, no result from the scan capture run (exit $run_status)"; status=1; return; }
    read -r compared unknown wrong <<< "$(echo "$result" | awk '{print $2, $5, $7}')"
    load=$(grep -E "^load: [0-9]+ of [0-9]+ loaded flop states wrong$" "$log" | awk '{print $2}') \
        || { echo "FAIL: seed $seed, no load result from the scan capture run"; status=1; return; }
    if grep -qE "^capture [0-9]+ on spi_sclk: .*, [1-9][0-9]* with D moved by the rising edge\)" "$log"; then
        edge_covered=1
    fi
    sparse=
    for clock in clk rx_clk spi_sclk; do
        changed=$(grep -cE "^capture [0-9]+ on $clock: .*, [1-9][0-9]* changed by the capture," "$log" || true)
        [ "$changed" -ge 2 ] || sparse="$sparse $clock"
    done
    if [ -n "$sparse" ]; then
        echo "FAIL: seed $seed, fewer than two captures changed a flop on$sparse"
        status=1
    fi
    if [ "$run_status" != 0 ] || [ "$wrong" != 0 ] || [ "$load" != 0 ]; then
        echo "FAIL: scan capture, seed $seed, $wrong of $compared bits wrong ($unknown unknown), $load loaded flop states wrong"
        status=1
    elif [ -z "$sparse" ]; then
        captures=$(grep -c "^capture [0-9]* on " "$log")
        echo "PASS: scan capture, seed $seed, $captures captures on clk, rx_clk and spi_sclk," \
             "$compared bits compared, $unknown unknown, 0 wrong"
    fi
}

for seed in $seeds; do
    judge_seed "$seed"
done

# A capture on the wrong edge of the register behind spi_miso shows only where its D moves between
# the two edges, which random loads reach in about one capture of ten, and the chain order, so each
# flop's load, changes with the layout. So further seeds are run, and judged in full, until one
# moves it.
tried="$seeds"
next=$(( $(printf '%s\n' $seeds | sort -n | tail -1) + 1 ))
for (( extra = 0; status == 0 && edge_covered == 0 && extra < more_seeds; extra++ )); do
    judge_seed "$next"
    tried="$tried $next"
    next=$(( next + 1 ))
done
if [ "$edge_covered" = 0 ]; then
    echo "FAIL: no seed ($tried) moved the D of a falling-edge spi_sclk flop between its edges"
    status=1
fi
exit $status
