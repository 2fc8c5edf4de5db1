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
seed=${SCAN_CAPTURE_SEED:-1}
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
plusargs=(+seed="$seed")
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

# Build and run
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --top-module scan_capture_tb -I"$work" --Mdir "$work/obj" \
    "$work/cells.v" "$work/macros.v" "$here/scan/sg13g2_slgcp_1.v" "$work/pads.v" \
    "$netlist" "$here/scan/scan_capture_tb.sv" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "FAIL: the scan capture testbench did not build"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"
start=$(date +%s)
run_status=0
timeout "$run_limit" "$work/obj/Vscan_capture_tb" "${plusargs[@]}" > "$work/run.log" 2>&1 || run_status=$?
grep -v "^- " "$work/run.log" || true
echo "ran in $(( $(date +%s) - start )) s"

# Result
[ "$run_status" != 124 ] || { echo "FAIL: the scan capture run timed out after $run_limit s"; exit 1; }
result=$(grep -E "^result: [0-9]+ bits compared, [0-9]+ unknown, [0-9]+ wrong$" "$work/run.log") \
    || { echo "FAIL: no result from the scan capture run (exit $run_status)"; exit 1; }
read -r compared unknown wrong <<< "$(echo "$result" | awk '{print $2, $5, $7}')"
load=$(grep -E "^load: [0-9]+ of [0-9]+ loaded flop states wrong$" "$work/run.log" | awk '{print $2}') \
    || { echo "FAIL: no load result from the scan capture run"; exit 1; }
for clock in clk rx_clk spi_sclk; do
    changed=$(grep -cE "^capture [0-9]+ on $clock: .*, [1-9][0-9]* changed by the capture," "$work/run.log" || true)
    [ "$changed" -ge 2 ] || { echo "FAIL: fewer than two captures on $clock changed a flop"; exit 1; }
done
if [ "$run_status" != 0 ] || [ "$wrong" != 0 ] || [ "$load" != 0 ]; then
    echo "FAIL: scan capture, $wrong of $compared bits wrong ($unknown unknown), $load loaded flop states wrong"
    exit 1
fi
captures=$(grep -c "^capture [0-9]* on " "$work/run.log")
echo "PASS: scan capture, $captures captures on clk, rx_clk and spi_sclk (seed $seed)," \
     "$compared bits compared, $unknown unknown, 0 wrong"
