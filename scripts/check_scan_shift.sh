#!/usr/bin/env bash
# Scan shift simulation of every chain of a netlist in Verilator, with cells from the kit's Liberty
set -euo pipefail

netlist=${1:?usage: check_scan_shift.sh NETLIST CHAIN_FILE WORK_FOLDER}
chains=${2:?usage: check_scan_shift.sh NETLIST CHAIN_FILE WORK_FOLDER}
work=${3:?usage: check_scan_shift.sh NETLIST CHAIN_FILE WORK_FOLDER}
here=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

for file in "$netlist" "$chains"; do
    [ -s "$file" ] || { echo "FAIL: no $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# Cell models
# Yosys turns each Liberty cell into a module; the clock gate has no function there and gets our own model.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
             read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib;
             read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib;
             write_verilog -noattr $work/cells.v;
             write_verilog -noattr -blackboxes $work/macros.v"
grep -q "^module sg13g2_slgcp_1(" "$work/cells.v" && { echo "FAIL: Yosys now models sg13g2_slgcp_1 itself"; exit 1; }

# Flop and latch outputs get 10 ps, as a zero-delay model lets a lockup latch open before the
# falling-edge flop behind it has sampled, which no layout does.
python3 - "$work/cells.v" <<'DELAY'
import re
import sys

path = sys.argv[1]
modules = re.split(r"(?=^module )", open(path).read(), flags=re.M)
for index, module in enumerate(modules):
    if re.search(r"^\s*reg IQ;", module, flags=re.M):
        modules[index] = re.sub(r"^(\s*)assign (Q|Q_N) = ", r"\1assign #0.01 \2 = ", module, flags=re.M)
open(path, "w").write("".join(modules))
DELAY
grep -q "assign #0.01 Q = " "$work/cells.v" || { echo "FAIL: no flop output found to delay"; exit 1; }

# Pad models with the pad pin as a plain input or output, since Verilator cannot drive an input port
# through an inout
sed -e '/^module sg13g2_IOPadIn /,/^endmodule/s/inout pad;/input pad;/' \
    -e '/^module sg13g2_IOPadOut/,/^endmodule/s/inout pad;/output pad;/' \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$work/pads.v"

# Chains from the stitching record: "chain INDEX CLOCK SCAN_IN SCAN_OUT FLOPS INVERSIONS"; a chain
# with an odd number of inverting links (flops that shift out from Q_N) delivers its data inverted.
awk -v params="$work/chains_params.svh" -v pins="$work/chains_pins.svh" '
    $1 == "chain" {
        if (NF != 7 || $6 !~ /^[0-9]+$/ || $7 !~ /^[0-9]+$/) { print "FAIL: unreadable chain line: " $0; failed = 1; next }
        index_ = $2; length_[index_] = $6; invert_[index_] = $7 % 2; count++
        if ($4 !~ /^rx_data\[[0-9]+\]$/) { print "FAIL: scan input " $4 " is not an rx_data bit"; failed = 1 }
        bit = $4; gsub(/[^0-9]/, "", bit); used[bit] = index_
        print "assign scan_out[" index_ "] = " $5 ";" > pins
    }
    END {
        if (count == 0) { print "FAIL: no chain in the chain file"; exit 1 }
        if (failed) exit 1
        longest = 0; lengths = ""; inverts = ""
        for (i = 0; i < count; i++) {
            if (!(i in length_)) { print "FAIL: chain " i " is missing"; exit 1 }
            lengths = lengths (i ? ", " : "") length_[i]
            inverts = inverts (i ? ", " : "") invert_[i]
            if (length_[i] > longest) longest = length_[i]
        }
        print "localparam int CHAINS = " count ";" > params
        print "localparam int LENGTH [CHAINS] = '"'"'{" lengths "};" > params
        print "localparam int MAX_LENGTH = " longest ";" > params
        print "localparam bit INVERTED [CHAINS] = '"'"'{" inverts "};" > params
        for (bit = 0; bit < 24; bit++)
            print "assign rx_data[" bit "] = " ((bit in used) ? "scan_in[" used[bit] "]" : "1'"'"'b0") ";" > pins
    }' "$chains"

# Build and run
verilator --binary --timing --timescale 1ns/1ps -j 6 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --top-module scan_shift_tb -I"$work" --Mdir "$work/obj" \
    "$work/cells.v" "$work/macros.v" "$here/scan/sg13g2_slgcp_1.v" "$work/pads.v" \
    "$netlist" "$here/scan/scan_shift_tb.sv" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "FAIL: the scan testbench did not build"; exit 1; }
"$work/obj/Vscan_shift_tb" | tee "$work/run.log"
grep -q "^$(grep -c '^chain ' "$chains") passed, 0 failed$" "$work/run.log" \
    || { echo "FAIL: scan shift"; exit 1; }
echo "PASS: scan shift through every chain"
