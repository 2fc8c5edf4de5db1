#!/usr/bin/env bash
# Four-state Icarus simulation of dbf_chip after reset: no control output may be unknown
set -euo pipefail

work=${1:?usage: check_reset_outputs.sh WORK_FOLDER DESIGN_FILE...}
shift
[ $# -gt 0 ] || { echo "FAIL: no design files"; exit 1; }
here=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
for file in "$@"; do
    [ -s "$file" ] || { echo "FAIL: no $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# Cell models for Icarus
# Icarus leaves the timing checks' delayed copies of the inputs undriven, so the models read the
# inputs themselves. Sequential outputs get 10 ps, or flops behind a zero-delay clock tree race.
python3 - "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$work/cells.v" <<'PATCH'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"^\s*wire delayed_[^;]*;\n", "", text, flags=re.M)
text = text.replace("delayed_", "")
modules = re.split(r"(?=^module )", text, flags=re.M)
for index, module in enumerate(modules):
    if re.search(r"\bihp_(dff|latch)", module):
        modules[index] = re.sub(r"^(\s*)(buf|not) \((Q|Q_N),", r"\1\2 #0.01 (\3,", module, flags=re.M)
open(sys.argv[2], "w").write("".join(modules))
PATCH

iverilog -g2012 -o "$work/sim" -s reset_outputs_tb \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$work/cells.v" "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$@" "$here/reset/reset_outputs_tb.v" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "FAIL: the reset testbench did not build"; exit 1; }
timeout 1800 vvp -n "$work/sim" | tee "$work/run.log"
grep -q "^PASS: no control output unknown after reset$" "$work/run.log" || { echo "FAIL: reset outputs"; exit 1; }
