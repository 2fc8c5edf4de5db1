#!/usr/bin/env bash
# Verilator models of the kit's standard cells and pads, written to FOLDER/cells.v and FOLDER/pads.v
set -euo pipefail

work=${1:?usage: cell_models.sh FOLDER [FLOP_DELAY_NS]}
delay=${2:-0.01}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
pads=$kit/sg13g2_io/verilog/sg13g2_io.v

for file in "$liberty" "$pads"; do
    [ -s "$file" ] || { echo "FAIL: no $file"; exit 1; }
done
mkdir -p "$work"

# Standard cells from Liberty
# Yosys leaves out the clock gate, which has no function there, so it gets our own model.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.liberty.v"
grep -q "^module sg13g2_slgcp_1(" "$work/cells.liberty.v" && { echo "FAIL: Yosys now models sg13g2_slgcp_1 itself"; exit 1; }

# Flop and latch outputs get a delay (10 ps for scan shift), as a zero-delay model lets a lockup
# latch open before the falling-edge flop behind it has sampled, which no layout does.
if [ "$delay" = 0 ]; then
    cp "$work/cells.liberty.v" "$work/cells.v"
else
    awk -v delay="$delay" '
        /^module /   { storage = 0 }
        /^ *reg IQ;/ { storage = 1 }
        storage      { sub(/^ *assign Q = /, "  assign #" delay " Q = "); sub(/^ *assign Q_N = /, "  assign #" delay " Q_N = ") }
        { print }' "$work/cells.liberty.v" > "$work/cells.v"
    grep -q "assign #$delay Q = " "$work/cells.v" || { echo "FAIL: no flop output found to delay"; exit 1; }
fi

# Pads with the pad pin as a plain input or output, since Verilator cannot drive an input port
# through an inout
sed -e '/^module sg13g2_IOPadIn /,/^endmodule/s/inout pad;/input pad;/' \
    -e '/^module sg13g2_IOPadOut/,/^endmodule/s/inout pad;/output pad;/' \
    "$pads" > "$work/pads.v"
